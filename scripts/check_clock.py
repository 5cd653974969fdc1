#!/usr/bin/env python3
"""Insertion delay and skew of the clock tree, and the clock report with per-macro arrivals."""
import argparse
import csv
import os
import re
import statistics
import sys
from collections import defaultdict

from checklib import CheckError, Def, is_macro, masters, run

FLOP = re.compile(r"^(SDF|DFF)")


def read_arrivals(path, corner):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    rows = list(csv.DictReader(open(path)))
    if not rows:
        raise CheckError(f"{path} lists no clock pins")
    arrivals = {}
    unclocked = []
    for row in rows:
        if row["corner"] != corner or None in row.values():
            raise CheckError(f"{path} has an unreadable row for {row.get('pin')}")
        row["instance"] = row["instance"].replace("\\", "")
        pin = row["pin"].replace("\\", "")
        if not row["late_ps"] or not row["clock"]:
            unclocked.append(pin)
            continue
        row["late_ps"] = float(row["late_ps"])
        row["early_ps"] = float(row["early_ps"])
        arrivals[pin] = row
    return arrivals, unclocked


def summary(arrivals):
    """Late arrivals by clock: sinks, earliest, mean, latest and spread, for all pins, flops and macros."""
    groups = defaultdict(lambda: defaultdict(list))
    for row in arrivals.values():
        for kind in ("all", row["kind"]):
            groups[row["clock"]][kind].append(row["late_ps"])
    table = {}
    for clock, kinds in groups.items():
        table[clock] = {kind: (len(v), min(v), statistics.fmean(v), max(v), max(v) - min(v)) for kind, v in kinds.items()}
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slow", required=True, help="arrivals at the slow corner")
    parser.add_argument("--fast", required=True, help="arrivals at the fast corner")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--report", required=True, help="folder for the clock report")
    args = parser.parse_args()

    def check():
        layout = Def(args.layout)
        records = layout.resolve(masters(args.platform))
        macro_count = sum(1 for record in records.values() if is_macro(record))
        flop_count = sum(1 for master in layout.components.values() if FLOP.match(master))
        corners = {}
        for name, path in (("slow", args.slow), ("fast", args.fast)):
            corners[name], unclocked = read_arrivals(path, name)
            if unclocked:
                return False, f"{len(unclocked)} clock pins see no clock at the {name} corner, such as {unclocked[0]}"
        if set(corners["slow"]) != set(corners["fast"]):
            raise CheckError("the two corners list different clock pins")
        for name, arrivals in corners.items():
            kinds = defaultdict(int)
            for row in arrivals.values():
                kinds[row["kind"]] += 1
            if kinds["macro"] != macro_count or kinds["flop"] != flop_count:
                raise CheckError(f"{kinds['flop']} flop and {kinds['macro']} macro clock pins timed at the {name} "
                                 f"corner, but the layout holds {flop_count} flops and {macro_count} macros")
        tables = {name: summary(arrivals) for name, arrivals in corners.items()}

        # Report
        os.makedirs(args.report, exist_ok=True)
        lines = [f"Clock arrivals of {args.layout}", ""]
        for name, arrivals in corners.items():
            lines.append(f"Parasitics at the {name} corner: {next(iter(arrivals.values()))['parasitics']}")
        lines += ["", "Late rising arrivals with the constraints' derates, in ps. Spread is latest minus earliest.", ""]
        lines.append(f"{'corner':6}  {'clock':9}  {'kind':7}  {'pins':>6}  {'earliest':>8}  {'mean':>7}  {'latest':>7}  {'spread':>6}")
        for name, table in tables.items():
            for clock in sorted(table):
                for kind in ("all", "flop", "macro"):
                    if kind in table[clock]:
                        count, low, mean, high, spread = table[clock][kind]
                        lines.append(f"{name:6}  {clock:9}  {kind:7}  {count:6}  {low:8.1f}  {mean:7.1f}  {high:7.1f}  {spread:6.1f}")
        lines += ["", "Macro clock pins, and their offset from the mean of the flops on their clock", ""]
        lines.append(f"{'instance':44}  {'master':16}  {'slow':>7}  {'offset':>7}  {'fast':>7}  {'offset':>7}")
        macro_rows = []
        for pin, slow in sorted(corners["slow"].items(), key=lambda item: item[1]["instance"]):
            if slow["kind"] != "macro":
                continue
            fast = corners["fast"][pin]
            slow_offset = slow["late_ps"] - tables["slow"][slow["clock"]]["flop"][2]
            fast_offset = fast["late_ps"] - tables["fast"][fast["clock"]]["flop"][2]
            macro_rows.append([slow["instance"], slow["master"], slow["clock"], f"{slow['late_ps']:.1f}",
                               f"{slow_offset:.1f}", f"{fast['late_ps']:.1f}", f"{fast_offset:.1f}"])
            lines.append(f"{slow['instance']:44}  {slow['master']:16}  {slow['late_ps']:7.1f}  {slow_offset:7.1f}  "
                         f"{fast['late_ps']:7.1f}  {fast_offset:7.1f}")
        with open(os.path.join(args.report, "clock_report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(args.report, "macro_arrivals.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "clock", "slow_ps", "slow_offset_ps", "fast_ps", "fast_offset_ps"])
            writer.writerows(macro_rows)

        # Limits at the slow corner, figures at both
        misses = []
        figures = []
        for name in ("slow", "fast"):
            for clock, kinds in sorted(tables[name].items()):
                count, _, _, latest, spread = kinds["all"]
                figures.append(f"{clock} {name} {latest:.0f}/{spread:.0f}")
                if name == "slow":
                    if latest > args.insertion_ps:
                        misses.append(f"{clock} insertion {latest:.1f} ps over {args.insertion_ps:.0f}")
                    if spread > args.skew_ps:
                        misses.append(f"{clock} skew {spread:.1f} ps over {args.skew_ps:.0f}")
        detail = (f"{flop_count} flops and {macro_count} macros; latest insertion/spread in ps: " + ", ".join(figures))
        if misses:
            detail = "; ".join(misses) + "; " + detail
        return not misses, detail

    return run("clock insertion and skew", check)


if __name__ == "__main__":
    sys.exit(main())
