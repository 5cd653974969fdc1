#!/usr/bin/env python3
"""ECO comparison of two synthesized netlists with eqcheck, register by register, in rounds."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[\w$]+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", re.M)
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")
MACRO = re.compile(r"fakeram")
OUTPUT_PINS = ("Q", "QN")
CUT = "eco_cut_"
OPEN = "eco_open_"


def fail(message):
    sys.exit(f"eco-compare: {message}")


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.text = open(path).read()
        self.header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", self.text, re.S)
        if self.header is None:
            fail(f"{path} has no module {top}")
        if self.text.count("endmodule") != 1:
            fail(f"{path} is not a flat netlist")
        if CUT in self.text or OPEN in self.text:
            fail(f"{path} already holds names that start with {CUT} or {OPEN}")

        self.outputs = set()
        for kind, width, names in DECLARATION.findall(self.text, self.header.end()):
            if kind != "output":
                continue
            for name in (part.strip() for part in names.split(",")):
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.outputs.add(name)

        self.cells = {}
        self.attached = {}
        for match in INSTANCE.finditer(self.text, self.header.end()):
            name = match.group(2).lstrip("\\")
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (match.group(1), match.span(), pins)
            for net in pins.values():
                for part in net.strip("{}").split(","):
                    self.attached.setdefault(part.strip(), set()).add(name)

    def of_kind(self, pattern):
        return {name for name, (master, _, _) in self.cells.items() if pattern.match(master)}

    def write(self, path, cut, opened, ports):
        """Copy with the cut registers dropped and the opened points driven from free inputs."""
        assigns, wires = [], []
        edits = {name: "" for name in cut}
        inner = {point: f"{port}_net" for point, port in opened.items() if point in self.outputs}

        # Outputs of a cut register come from its own input
        for name in cut:
            _, _, pins = self.cells[name]
            for pin in OUTPUT_PINS:
                if pins.get(pin):
                    assigns.append((inner.get(pins[pin], pins[pin]), cut[name][pin]))

        # Opened output bits: the cells keep the net under another name, and the port reads a free input
        for point, net in inner.items():
            wires.append(net)
            assigns.append((point, opened[point]))
            for name in self.attached.get(point, set()) - set(cut):
                text = edits.get(name, self.instance_text(name))
                edits[name] = re.sub(r"(?<=[({,\s])" + re.escape(point) + r"(?=\s*[)},])", net, text)

        # Opened register data pins and clock gate enables read a free input
        for point, port in opened.items():
            if point in inner:
                continue
            name, _, kind = point.rpartition(":")
            pin = {"data": "D", "input": "ENA"}[kind]
            net = self.cells[name][2][pin]
            text = edits.get(name, self.instance_text(name))
            edits[name], count = re.subn(r"\." + pin + r"\(\s*" + re.escape(inner.get(net, net)) + r"\s*\)",
                                         f".{pin}({port})", text)
            if count != 1:
                fail(f"{self.path}: cannot open {point}")

        body = []
        position = self.header.end()
        for name, text in sorted(edits.items(), key=lambda item: self.cells[item[0]][1]):
            start, end = self.cells[name][1]
            body.append(self.text[position:start])
            body.append(text)
            position = end
        end_of_module = self.text.rindex("endmodule")
        body.append(self.text[position:end_of_module])

        listed = self.header.group(1).rstrip() + "".join(f",\n    {port}" for port in ports)
        declarations = "".join(f"  input {port};\n" for port in ports) + "".join(f"  wire {wire};\n" for wire in wires)
        with open(path, "w") as target:
            target.write(self.text[:self.header.start(1)] + listed + self.text[self.header.end(1):self.header.end()])
            target.write("\n" + declarations)
            target.write("".join(body))
            for net, port in assigns:
                target.write(f"  assign {net}{' ' if net.startswith(chr(92)) else ''} = {port};\n")
            target.write(self.text[end_of_module:])

    def instance_text(self, name):
        start, end = self.cells[name][1]
        return self.text[start:end]

    def can_open(self, point):
        if point in self.outputs:
            return True
        name, _, kind = point.rpartition(":")
        if name not in self.cells:
            return False
        master = self.cells[name][0]
        return (kind == "data" and REGISTER.match(master) and "D" in self.cells[name][2]) or \
            (kind == "input" and CLOCK_GATE.match(master) and "ENA" in self.cells[name][2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--job", required=True, help="job file, filled in, without the rounds' inputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--rounds", type=int, default=12)
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    old, new = Netlist(args.old, args.top), Netlist(args.new, args.top)

    # Clock gates and macros must pair, since a free input cannot stand for a clock or a memory
    for label, pattern in (("clock gates", CLOCK_GATE), ("macros", MACRO)):
        if old.of_kind(pattern) != new.of_kind(pattern):
            fail(f"{label} do not pair by name: {sorted(old.of_kind(pattern) ^ new.of_kind(pattern))[:5]}")

    # Registers that only one netlist has become free inputs of both
    cut_old = sorted(old.of_kind(REGISTER) - new.of_kind(REGISTER))
    cut_new = sorted(new.of_kind(REGISTER) - old.of_kind(REGISTER))
    cut = []
    for side, netlist, names in (("old", old, cut_old), ("new", new, cut_new)):
        for name in names:
            pins = netlist.cells[name][2]
            if not any(pins.get(pin) for pin in OUTPUT_PINS):
                fail(f"register {name} of the {side} netlist drives nothing")
            for pin in OUTPUT_PINS:
                if pins.get(pin):
                    cut.append({"port": f"{CUT}{len(cut)}", "netlist": side, "register": name, "pin": pin})

    def cut_of(side):
        ports = {}
        for entry in cut:
            if entry["netlist"] == side:
                ports.setdefault(entry["register"], {})[entry["pin"]] = entry["port"]
        return ports

    # Rounds: each one opens the points that the ones before found to differ, until a pass
    # proves every point left. The checker's list of differences in one run is not always
    # complete, so only the pass of the last round settles the points that were not listed.
    opened = []
    rounds = []
    started = time.monotonic()
    for number in range(1, args.rounds + 1):
        folder = os.path.join(out, f"round{number}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "in"))
        cut_ports = [entry["port"] for entry in cut]
        open_ports = {point: f"{OPEN}{index}" for index, point in enumerate(opened)}
        ports = cut_ports + list(open_ports.values())
        old.write(os.path.join(folder, "in", "old.v"), cut_of("old"), open_ports, ports)
        new.write(os.path.join(folder, "in", "new.v"), cut_of("new"), open_ports, ports)
        shutil.copy(args.job, os.path.join(folder, "job.yaml"))

        start = time.monotonic()
        with open(os.path.join(folder, "eqcheck.out"), "w") as log:
            status = subprocess.run([args.checker, "--config", "job.yaml"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        wall = time.monotonic() - start
        try:
            report = json.load(open(os.path.join(folder, "report.json")))
        except (OSError, ValueError) as error:
            fail(f"round {number} left no readable report ({error}), exit {status}")
        verdicts = re.findall(r"Verdict: [^\n]{0,100}", open(os.path.join(folder, "eqcheck.out")).read())
        differences = [item.get("candidate") for item in report.get("comparison", {}).get("differences", [])]
        print(f"eco-compare: round {number}, {len(opened)} points open: "
              f"{verdicts[-1] if verdicts else 'no verdict line'} ({len(differences)} differences, {wall:.1f} s)")
        rounds.append({"folder": f"round{number}", "report": f"round{number}/report.json",
                       "opened": list(opened), "exit": status, "verdict": report.get("verdict"),
                       "differences": differences, "wall_s": round(wall, 1)})

        if status == 0 and report.get("verdict") == "EQUIVALENT":
            break
        if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
            fail(f"round {number} ended with exit {status} ({report.get('verdict')}: "
                 f"{[reason.get('code') for reason in report.get('reasons', [])]})")
        if report.get("comparison", {}).get("difference_kind") != "differs-under-names" or not differences:
            fail(f"round {number} found a difference of kind {report['comparison'].get('difference_kind')!r} "
                 f"with {len(differences)} points listed")
        for item in report["comparison"]["differences"]:
            point = item.get("candidate")
            if item.get("golden") != point or point in opened:
                fail(f"round {number} lists {item.get('golden')} against {point}")
            if not (old.can_open(point) and new.can_open(point)):
                fail(f"round {number} lists {point}, which is no output, register data pin or clock gate enable of both netlists")
            opened.append(point)
    else:
        fail(f"no pass after {args.rounds} rounds")

    threads = re.search(r"^threads: *(\d+)", open(args.job).read(), re.M)
    summary = {
        "old": {"path": args.old, "sha256": sha256(args.old)},
        "new": {"path": args.new, "sha256": sha256(args.new)},
        "cut": cut,
        "rounds": rounds,
        "changed": sorted(opened),
        "threads": int(threads.group(1)) if threads else None,
        "wall_s": round(time.monotonic() - started, 1),
    }
    with open(os.path.join(out, "report.json"), "w") as target:
        json.dump(summary, target, indent=1)
    print(f"eco-compare: {len(cut_new)} registers only in the new netlist and {len(cut_old)} only in the old "
          f"taken out as free inputs; {len(opened)} points differ, every other point proved equal in round "
          f"{len(rounds)}; {summary['wall_s']} s")


if __name__ == "__main__":
    main()
