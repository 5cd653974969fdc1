#!/usr/bin/env python3
"""Worst setup path at SS and worst hold path at FF of each mode, from a sign-off run's timing reports."""
import argparse
import os
import re
import sys

MACRO = re.compile(r"\((fakeram[^)]*)\)")


def paths(text):
    """Splits an OpenSTA report into paths, each a list of lines from Startpoint to slack."""
    chunk = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            chunk = [line]
        elif chunk:
            chunk.append(line)
            if "slack (" in line:
                yield chunk
                chunk = []


def parse(chunk):
    text = "\n".join(chunk)
    start = re.search(r"^Startpoint: (\S+)\s*\n?\s*\((.*?)\)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\((.*?)\)", text, re.M)
    group = re.search(r"^Path Group: (.*)$", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and group and slack):
        raise ValueError("unreadable path: " + chunk[0])
    arrival = text.index("data arrival time")
    launch_part, capture_part = text[:arrival], text[arrival:]

    def clock_pin_time(part, instance):
        """Time at the instance's clock pin (a flop's CLK, a macro's clk) in one half of the path."""
        for line in part.splitlines():
            fields = line.split()
            if len(fields) >= 3 and re.fullmatch(re.escape(instance) + r"/(CLK|clk)", fields[-2]):
                return float(fields[-4])
        return None

    start_name, end_name = start.group(1), end.group(1)
    start_instance = start_name.rsplit("/", 1)[0]
    end_instance = end_name.rsplit("/", 1)[0]
    launch = clock_pin_time(launch_part, start_instance)
    capture = clock_pin_time(capture_part, end_instance)
    edge = re.search(r"^\s*([\d.]+)\s+([\d.]+)\s+clock \S+ \((rise|fall) edge\)", capture_part, re.M)
    if capture is not None and edge:
        capture -= float(edge.group(2))

    def kind(name, description):
        if "port" in description:
            return "port"
        instance = name.rsplit("/", 1)[0]
        for line in text.splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[-2].startswith(instance + "/"):
                if MACRO.search(fields[-1]):
                    return "macro"
                return "clock gate" if fields[-1].startswith("(ICG") else "flop"
        return "flop"

    kinds = (kind(start_name, start.group(2)), kind(end_name, end.group(2)))
    return {
        "start": start_name, "end": end_name, "group": group.group(1), "slack": float(slack.group(1)),
        "launch": launch, "capture": capture, "class": f"{kinds[0]} to {kinds[1]}",
        "clocks": (re.sub(r".*clocked by ", "", start.group(2)), re.sub(r".*clocked by ", "", end.group(2))),
    }


def worst(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} is missing")
    found = [parse(chunk) for chunk in paths(open(path).read())]
    if not found:
        raise ValueError(f"{path} holds no path")
    return min(found, key=lambda item: item["slack"])


def ps(value):
    return "n/a" if value is None else f"{1000 * value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()
    rows = []
    for mode in args.modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            item = worst(os.path.join(args.timing, mode, corner, f"{check}.rpt"))
            rows.append((mode, check, corner, item))
    print(f"{'mode':5}  {'check':5}  {'corner':6}  {'slack ps':>8}  {'launch ps':>9}  {'capture ps':>10}  class, group, start -> end")
    for mode, check, corner, item in rows:
        print(f"{mode:5}  {check:5}  {corner:6}  {1000 * item['slack']:8.1f}  {ps(item['launch']):>9}  "
              f"{ps(item['capture']):>10}  {item['class']}, {item['group']} ({item['clocks'][0]} to {item['clocks'][1]}), "
              f"{item['start']} -> {item['end']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
