#!/usr/bin/env python3
"""Clock tree check and the clock report for chip integration."""
import argparse
import csv
import hashlib
import math
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

from checklib import CheckError, Def, is_macro, masters, read_csv, run

FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
CLONE = re.compile(r"_clone\d+$")
CORNERS = {"slow": "SS", "fast": "FF"}
SCRIPTS = ("scripts/clock_arrivals.tcl", "scripts/check_clock.py", "scripts/checklib.py")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ARRIVAL_COLUMNS = ("corner", "pin", "instance", "master", "kind", "clock", "late_ps", "early_ps", "gate", "levels",
                   "x_um", "y_um")
GATE_COLUMNS = ("corner", "gate", "master", "clock", "clk_late_ps", "gclk_late_ps", "x_um", "y_um")
BRANCH_COLUMNS = ("corner", "clock", "kind", "sink", "step", "instance", "master", "input_ps", "output_ps")
MACRO_COLUMNS = ("corner", "macro", "setup_slack_ps", "setup_endpoint", "setup_start", "hold_slack_ps",
                 "hold_startpoint", "hold_pin")
NEIGHBOUR_COLUMNS = ("corner", "macro", "side", "flop")


def number(row, column, path):
    try:
        value = float(row[column])
    except ValueError:
        raise CheckError(f"{path}: {column} of {row.get('pin') or row.get('gate') or row.get('macro')} "
                         f"is '{row[column]}', not a number")
    if not math.isfinite(value):
        raise CheckError(f"{path}: {column} is {value}")
    return value


def plain(name):
    return name.replace("\\", "")


class Corner:
    """Everything one tool session wrote for its corner."""

    def __init__(self, folder, corner):
        self.name = corner
        path = os.path.join(folder, f"session_{corner}.csv")
        self.session = {row["key"]: row["value"] for row in read_csv(path, ("key", "value"))}
        for key in ("corner", "script", "layout", "constraints", "parasitics", "spef", "libraries", "tool",
                    "unclocked", "gates"):
            if key not in self.session:
                raise CheckError(f"{path} does not give the {key}")
        if self.session["corner"] != corner:
            raise CheckError(f"{path} is from the {self.session['corner']} corner")

        # Clock pins
        path = os.path.join(folder, f"arrivals_{corner}.csv")
        self.pins = {}
        self.unclocked = []
        for row in read_csv(path, ARRIVAL_COLUMNS):
            self.corner_of(row, path)
            row = {key: plain(value) for key, value in row.items()}
            if not row["late_ps"] or not row["early_ps"] or not row["clock"]:
                self.unclocked.append(row["pin"])
                continue
            if row["kind"] not in ("flop", "macro"):
                raise CheckError(f"{path}: {row['pin']} is of kind '{row['kind']}'")
            for column in ("late_ps", "early_ps", "x_um", "y_um"):
                row[column] = number(row, column, path)
            row["levels"] = int(row["levels"])
            self.pins[row["pin"]] = row
        if int(self.session["unclocked"]) != len(self.unclocked):
            raise CheckError(f"the {corner} session counted {self.session['unclocked']} pins without a clock, "
                             f"{path} lists {len(self.unclocked)}")
        self.instances = {row["instance"]: row for row in self.pins.values()}

        # Clock gates
        path = os.path.join(folder, f"gates_{corner}.csv")
        self.gates = {}
        for row in read_csv(path, GATE_COLUMNS):
            self.corner_of(row, path)
            row = {key: plain(value) for key, value in row.items()}
            if not row["clock"] or not row["clk_late_ps"] or not row["gclk_late_ps"]:
                self.unclocked.append(f"{row['gate']}/CLK")
                continue
            for column in ("clk_late_ps", "gclk_late_ps", "x_um", "y_um"):
                row[column] = number(row, column, path)
            self.gates[row["gate"]] = row

        # Branches to the latest sinks
        path = os.path.join(folder, f"branches_{corner}.csv")
        self.branches = defaultdict(list)
        for row in read_csv(path, BRANCH_COLUMNS):
            self.corner_of(row, path)
            row = {key: plain(value) for key, value in row.items()}
            row["step"] = int(row["step"])
            row["output_ps"] = number(row, "output_ps", path)
            row["input_ps"] = number(row, "input_ps", path) if row["master"] != "port" else None
            self.branches[(row["clock"], row["kind"])].append(row)

        # Macros
        path = os.path.join(folder, f"macros_{corner}.csv")
        self.macros = {}
        for row in read_csv(path, MACRO_COLUMNS):
            self.corner_of(row, path)
            row = {key: plain(value) for key, value in row.items()}
            for check, end in (("setup", "setup_endpoint"), ("hold", "hold_startpoint")):
                if not row[f"{check}_slack_ps"] or not row[end]:
                    raise CheckError(f"the {corner} session found no {check} path between {row['macro']} and a flop")
                row[f"{check}_slack_ps"] = number(row, f"{check}_slack_ps", path)
            self.macros[row["macro"]] = row
        path = os.path.join(folder, f"macro_flops_{corner}.csv")
        self.neighbours = defaultdict(lambda: {"in": set(), "out": set()})
        for row in read_csv(path, NEIGHBOUR_COLUMNS):
            self.corner_of(row, path)
            if row["side"] not in ("in", "out"):
                raise CheckError(f"{path}: side '{row['side']}'")
            self.neighbours[plain(row["macro"])][row["side"]].add(plain(row["flop"]))

    def corner_of(self, row, path):
        if row["corner"] != self.name:
            raise CheckError(f"{path} has a row of the {row['corner']} corner")

    def late(self, instance):
        return self.instances[instance]["late_ps"]


def spread(values):
    return (len(values), min(values), statistics.fmean(values), max(values), max(values) - min(values))


def summary(corner):
    """Late arrivals by clock and kind of pin: count, earliest, mean, latest and spread."""
    groups = defaultdict(lambda: defaultdict(list))
    for row in corner.pins.values():
        for kind in ("all", row["kind"]):
            groups[row["clock"]][kind].append(row["late_ps"])
    return {clock: {kind: spread(values) for kind, values in kinds.items()} for clock, kinds in groups.items()}


def manhattan(a, b):
    return abs(a["x_um"] - b["x_um"]) + abs(a["y_um"] - b["y_um"])


def natural(name):
    """Sort key that puts g_bank[2] before g_bank[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def original_of(gate):
    return CLONE.sub("", gate)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def provenance(layout):
    """Commit of the check's scripts, and the layout's digest."""
    try:
        commit = subprocess.run(["git", "-C", REPOSITORY, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", REPOSITORY, "--no-optional-locks", "status", "--porcelain", "--",
                                  *SCRIPTS], capture_output=True, text=True, check=True).stdout.split("\n")
        changed = [line[3:] for line in changed if line.strip()]
        scripts = f"commit {commit}" + (f", with uncommitted changes to {', '.join(changed)}" if changed else "")
    except (OSError, subprocess.CalledProcessError):
        scripts = "no git checkout, so no commit can be named"
    return sha256(layout)[:16], scripts


def table(lines, header, rows):
    """Columns padded to their widest cell; a column of numbers is set to the right."""
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    right = [i > 0 and all(re.fullmatch(r"-?[\d.]+", str(row[i])) or row[i] == "" for row in rows)
             for i in range(len(header))]
    for row in [header, *rows]:
        cells = [f"{str(cell):>{width}}" if flush else f"{str(cell):<{width}}"
                 for cell, flush, width in zip(row, right, widths)]
        lines.append("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the two corners' session outputs")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--gate-reach-um", type=float, required=True)
    parser.add_argument("--macro-offset-ps", type=float, required=True,
                        help="largest distance at SS of a macro clock from the mean of the flops it exchanges data with")
    parser.add_argument("--report", required=True, help="folder for the clock report")
    args = parser.parse_args()

    def check():
        layout = Def(args.layout)
        records = layout.resolve(masters(args.platform))
        macro_count = sum(1 for record in records.values() if is_macro(record))
        flop_count = sum(1 for master in layout.components.values() if FLOP.match(master))
        layout_gates = {plain(name) for name, master in layout.components.items() if GATE.match(master)}
        corners = {name: Corner(args.sessions, name) for name in CORNERS}
        slow, fast = corners["slow"], corners["fast"]

        # Inputs agree with the layout and with each other
        for corner in corners.values():
            if os.path.realpath(corner.session["layout"]) != os.path.realpath(args.layout):
                raise CheckError(f"the {corner.name} session read {corner.session['layout']}, not {args.layout}")
            if corner.unclocked:
                return False, (f"{len(corner.unclocked)} clock pins see no clock at the {corner.name} corner, "
                               f"such as {corner.unclocked[0]}")
            kinds = Counter(row["kind"] for row in corner.pins.values())
            if kinds["macro"] != macro_count or kinds["flop"] != flop_count:
                raise CheckError(f"{kinds['flop']} flop and {kinds['macro']} macro clock pins timed at the "
                                 f"{corner.name} corner, but the layout holds {flop_count} flops and "
                                 f"{macro_count} macros")
            if set(corner.gates) != layout_gates:
                raise CheckError(f"{len(corner.gates)} clock gates timed at the {corner.name} corner, but the layout "
                                 f"holds {len(layout_gates)}")
            if set(corner.macros) != {row["instance"] for row in corner.pins.values() if row["kind"] == "macro"}:
                raise CheckError(f"the {corner.name} session timed other macros than it clocked")
        if set(slow.pins) != set(fast.pins):
            raise CheckError("the two corners list different clock pins")
        for pin, row in slow.pins.items():
            other = fast.pins[pin]
            if (row["gate"], row["x_um"], row["y_um"]) != (other["gate"], other["x_um"], other["y_um"]):
                raise CheckError(f"{pin} hangs on another gate or stands elsewhere at the fast corner")
        tables = {name: summary(corner) for name, corner in corners.items()}

        # Flop groups: the flops below each gate, and the ungated flops of each clock
        members = defaultdict(list)
        for row in slow.pins.values():
            if row["gate"] and row["gate"] not in slow.gates:
                raise CheckError(f"{row['pin']} hangs on {row['gate']}, which is not a clock gate of the layout")
            members[row["gate"] or f"ungated {row['clock']}"].append(row)
        misses = []
        reach_misses = []
        gate_rows = []
        for gate, gate_row in sorted(slow.gates.items(), key=lambda item: natural(item[0])):
            registers = members.get(gate, [])
            if not registers:
                misses.append(f"{gate} clocks no register")
                continue
            original = original_of(gate)
            if original != gate and original not in slow.gates:
                misses.append(f"{gate} is a clone of {original}, which the layout does not hold")
            far = max(registers, key=lambda row: manhattan(row, gate_row))
            reach = manhattan(far, gate_row)
            arrivals = {name: [corner.late(row["instance"]) for row in registers] for name, corner in corners.items()}
            gate_rows.append({"gate": gate, "original": original if original != gate else "", "master": gate_row["master"],
                              "clock": gate_row["clock"], "registers": len(registers),
                              "macros": sum(1 for row in registers if row["kind"] == "macro"),
                              "reach_um": reach, "farthest": far["instance"],
                              **{f"{name}_{end}_ps": value for name, values in arrivals.items()
                                 for end, value in (("earliest", min(values)), ("latest", max(values)))},
                              **{f"{name}_gclk_ps": corner.gates[gate]["gclk_late_ps"]
                                 for name, corner in corners.items()}})
            if reach > args.gate_reach_um:
                clone = f" (clone of {original})" if original != gate else ""
                reach_misses.append((reach, f"{gate}{clone} reaches {far['instance']} at {reach:.1f} um, "
                                            f"over {args.gate_reach_um:.0f}"))
        if not gate_rows:
            raise CheckError("the layout holds no clock gate with registers")
        misses += [miss for _, miss in sorted(reach_misses, reverse=True)]
        gate_rows.sort(key=lambda row: -row["reach_um"])

        group_rows = []
        for group, registers in members.items():
            flops = [row for row in registers if row["kind"] == "flop"]
            if not flops:
                continue
            clock = flops[0]["clock"]
            row = {"group": group, "clock": clock, "flops": len(flops)}
            for name, corner in corners.items():
                count, low, mean, high, width = spread([corner.late(flop["instance"]) for flop in flops])
                row.update({f"{name}_earliest_ps": low, f"{name}_mean_ps": mean, f"{name}_latest_ps": high,
                            f"{name}_spread_ps": width})
            group_rows.append(row)
        group_rows.sort(key=lambda row: (row["clock"], not row["group"].startswith("ungated"), natural(row["group"])))
        if sum(row["flops"] for row in group_rows) != flop_count:
            raise CheckError("the flop groups do not add up to the flops of the layout")

        # Branches to the latest flop and macro pin of each clock
        branch_sections = []
        for corner in corners.values():
            for clock, kinds in sorted(tables[corner.name].items()):
                for kind in ("flop", "macro"):
                    if kind not in kinds:
                        continue
                    steps = sorted(corner.branches.get((clock, kind), []), key=lambda row: row["step"])
                    if len(steps) < 3:
                        raise CheckError(f"no branch to the latest {kind} of {clock} at the {corner.name} corner")
                    sink = steps[-1]["sink"]
                    latest = kinds[kind][3]
                    if sink not in corner.pins or abs(corner.pins[sink]["late_ps"] - latest) > 0.01:
                        raise CheckError(f"the {corner.name} branch of {clock} ends at {sink}, not at its latest {kind}")
                    if steps[0]["master"] != "port" or abs(steps[-1]["output_ps"] - latest) > 0.01:
                        raise CheckError(f"the {corner.name} branch to {sink} does not run from the port to its arrival")
                    if [row["step"] for row in steps] != list(range(len(steps))):
                        raise CheckError(f"the {corner.name} branch to {sink} has gaps")
                    branch_sections.append((corner.name, clock, kind, sink, steps))

        # Macros against the flops they exchange data with
        macro_rows = []
        for macro in sorted(slow.macros, key=natural):
            row = {"instance": macro, "master": slow.instances[macro]["master"],
                   "clock": slow.instances[macro]["clock"]}
            for name, corner in corners.items():
                sides = corner.neighbours.get(macro)
                if not sides or not (sides["in"] | sides["out"]):
                    raise CheckError(f"the {name} session found no flop that {macro} exchanges data with")
                flops = sides["in"] | sides["out"]
                unknown = [flop for flop in flops if flop not in corner.instances]
                if unknown:
                    raise CheckError(f"{macro} exchanges data with {unknown[0]}, which has no clock arrival")
                mean = statistics.fmean(corner.late(flop) for flop in flops)
                timing = corner.macros[macro]
                row.update({f"{name}_ps": corner.late(macro), f"{name}_flop_mean_ps": mean,
                            f"{name}_offset_ps": corner.late(macro) - mean,
                            f"{name}_setup_ps": timing["setup_slack_ps"], f"{name}_setup_endpoint": timing["setup_endpoint"],
                            f"{name}_hold_ps": timing["hold_slack_ps"], f"{name}_hold_startpoint": timing["hold_startpoint"],
                            f"{name}_flops_in": len(sides["in"]), f"{name}_flops_out": len(sides["out"])})
            if (row["slow_flops_in"], row["slow_flops_out"]) != (row["fast_flops_in"], row["fast_flops_out"]):
                raise CheckError(f"{macro} exchanges data with other flops at the two corners")
            macro_rows.append(row)
        offset_misses = []
        for row in macro_rows:
            offset = row["slow_offset_ps"]
            if abs(offset) > args.macro_offset_ps:
                side = "after" if offset > 0 else "before"
                offset_misses.append((abs(offset), f"{row['instance']} clock {abs(offset):.1f} ps {side} the mean of "
                                                   f"its flops at SS, over {args.macro_offset_ps:.0f}"))
        misses += [miss for _, miss in sorted(offset_misses, reverse=True)]

        # Limits at the slow corner, figures at both
        figures = []
        for name in CORNERS:
            for clock, kinds in sorted(tables[name].items()):
                _, _, _, latest, width = kinds["all"]
                figures.append(f"{clock} {name} {latest:.0f}/{width:.0f}")
                if name == "slow":
                    if latest > args.insertion_ps:
                        misses.insert(0, f"{clock} insertion {latest:.1f} ps over {args.insertion_ps:.0f}")
                    if width > args.skew_ps:
                        misses.insert(0, f"{clock} skew {width:.1f} ps over {args.skew_ps:.0f}")
        widest = gate_rows[0]
        detail = (f"{flop_count} flops, {macro_count} macros and {len(slow.gates)} clock gates; latest insertion/spread "
                  f"in ps: {', '.join(figures)}; widest gate reach {widest['reach_um']:.1f} um "
                  f"({widest['gate']} to {widest['farthest']}); macro offsets at SS "
                  f"{min(row['slow_offset_ps'] for row in macro_rows):+.1f} to "
                  f"{max(row['slow_offset_ps'] for row in macro_rows):+.1f} ps")
        verdict = [f"Verdict: FAIL, {len(misses)} limits missed:", *[f"  {miss}" for miss in misses]] if misses \
            else ["Verdict: PASS"]

        # Report
        digest, scripts = provenance(args.layout)
        lines = [
            "Tekoa-LB clock report",
            f"Written by scripts/check_clock.py (make check-clock) from two sessions of scripts/clock_arrivals.tcl "
            f"in {slow.session['tool']}, one corner loaded a session; scripts at {scripts}.",
            f"Layout: {args.layout} (sha256 {digest}...), read as DEF, with {slow.session['constraints']} and "
            "propagated clocks.",
        ]
        for corner in corners.values():
            lines.append(f"{CORNERS[corner.name]} corner ({corner.name}): parasitics {corner.session['parasitics']}; "
                         f"{len(corner.session['libraries'].split())} libraries of the corner, and the SRAMs' "
                         "typical views.")
        spefs = [corner.session["spef"] for corner in corners.values()]
        if all(spefs) and spefs[0] != spefs[1] and sha256(spefs[0]) == sha256(spefs[1]):
            lines.append("The two corners' parasitics files have the same content.")
        lines += [
            f"Limits: insertion {args.insertion_ps:.0f} ps and spread {args.skew_ps:.0f} ps over every flop and macro "
            f"clock pin of a clock at SS; every register within {args.gate_reach_um:.0f} um of its clock gate; every "
            f"macro clock within {args.macro_offset_ps:.0f} ps at SS of the mean of the flops it exchanges data with.",
            *verdict,
            "",
            "Arrivals are late rising arrivals with the constraints' derates, in ps, counted from the clock port, so "
            "the port's driving cell is in them. Earliest, mean and latest are taken over the pins of a table row, "
            "and the spread is latest minus earliest.",
            "",
            "Insertion delay and spread",
            "",
        ]
        rows = []
        for name, clocks in tables.items():
            for clock in sorted(clocks):
                for kind in ("all", "flop", "macro"):
                    if kind in clocks[clock]:
                        count, low, mean, high, width = clocks[clock][kind]
                        rows.append([CORNERS[name], clock, kind, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                                     f"{width:.1f}"])
        table(lines, ["corner", "clock", "kind", "pins", "earliest", "mean", "latest", "spread"], rows)

        lines += ["", "Cells from the clock port to each pin (levels), and how many pins have that many", ""]
        levels = defaultdict(Counter)
        for row in slow.pins.values():
            levels[row["clock"]][row["levels"]] += 1
        for clock in sorted(levels):
            lines.append(f"{clock:9} " + ", ".join(f"{count} pins at {level}" for level, count in sorted(levels[clock].items())))

        lines += ["", "Latency from the clock port to each flop group, the flops below one clock gate or the ungated "
                  "flops of a clock. Macro clock pins are in no group and are listed under Macros.", ""]
        table(lines, ["group", "clock", "flops", "SS earliest", "SS mean", "SS latest", "SS spread", "FF earliest",
                      "FF mean", "FF latest", "FF spread"],
              [[row["group"], row["clock"], row["flops"],
                *[f"{row[f'{name}_{field}_ps']:.1f}" for name in CORNERS
                  for field in ("earliest", "mean", "latest", "spread")]] for row in group_rows])

        lines += ["", f"Clock gates, widest reach first. Reach is the Manhattan distance between instance centres "
                  f"from the gate to its farthest register, in um, against the limit of {args.gate_reach_um:.0f}. "
                  "A clone (a name ending in _clone and a number) names the gate that it was copied from, and "
                  "an original gate shows '-'. Earliest and latest are over the gate's registers.", ""]
        table(lines, ["gate", "original", "registers", "reach", "farthest register", "SS earliest", "SS latest",
                      "FF earliest", "FF latest", "limit"],
              [[row["gate"], row["original"] or "-", row["registers"], f"{row['reach_um']:.1f}", row["farthest"],
                *[f"{row[f'{name}_{end}_ps']:.1f}" for name in CORNERS for end in ("earliest", "latest")],
                "over" if row["reach_um"] > args.gate_reach_um else ""] for row in gate_rows])

        lines += ["", "Branches to the latest flop and the latest macro clock pin of each clock. Wire is from the "
                  "previous cell's output to the cell's input, the stage is wire and cell, and arrival is at the "
                  "cell's output (at the pin itself for the sink).", ""]
        for name, clock, kind, sink, steps in branch_sections:
            cells = [row for row in steps[1:-1]]
            lines.append(f"{CORNERS[name]} {clock}, latest {kind} {sink}: {len(cells)} levels, {steps[-1]['output_ps']:.1f} ps")
            rows = [["port", clock, "", "", "", f"{steps[0]['output_ps']:.1f}"]]
            previous = steps[0]["output_ps"]
            for row in steps[1:]:
                wire = row["input_ps"] - previous
                cell = row["output_ps"] - row["input_ps"]
                rows.append([row["instance"], row["master"], f"{wire:.1f}", f"{cell:.1f}", f"{wire + cell:.1f}",
                             f"{row['output_ps']:.1f}"])
                previous = row["output_ps"]
            rows[-1][1] = f"{rows[-1][1]} (sink)"
            table(lines, ["cell", "master", "wire", "cell", "stage", "arrival"], rows)
            lines.append("")

        lines += ["Macros: clock arrival against the mean arrival of the flops that the macro exchanges data with "
                  "(the flops in the fan-in of its inputs and the fan-out of its outputs), with the offset at SS "
                  f"against the limit of {args.macro_offset_ps:.0f} ps either way, and the worst setup slack "
                  "from the macro to a flop and hold slack from a flop into the macro. Setup at SS and hold at FF are "
                  "the sign-off view. The SRAM views are typical only, so their own delays are estimates at both "
                  "corners. Endpoints and startpoints are in macro_arrivals.csv.", ""]
        table(lines, ["instance", "flops in", "flops out", "SS", "SS flops", "SS offset", "FF", "FF flops",
                      "FF offset", "SS setup", "FF setup", "SS hold", "FF hold", "limit"],
              [[row["instance"], row["slow_flops_in"], row["slow_flops_out"],
                *[f"{row[key]:.1f}" for key in ("slow_ps", "slow_flop_mean_ps", "slow_offset_ps", "fast_ps",
                                                "fast_flop_mean_ps", "fast_offset_ps", "slow_setup_ps",
                                                "fast_setup_ps", "slow_hold_ps", "fast_hold_ps")],
                "over" if abs(row["slow_offset_ps"]) > args.macro_offset_ps else ""]
               for row in macro_rows])

        os.makedirs(args.report, exist_ok=True)
        with open(os.path.join(args.report, "clock_report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for file_name, rows in (("clock_gates.csv", gate_rows), ("flop_groups.csv", group_rows),
                                ("macro_arrivals.csv", macro_rows)):
            with open(os.path.join(args.report, file_name), "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
                writer.writeheader()
                writer.writerows({key: f"{value:.2f}" if isinstance(value, float) else value
                                  for key, value in row.items()} for row in rows)
        with open(os.path.join(args.report, "clock_branches.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["corner", "clock", "kind", "sink", "step", "instance", "master", "input_ps", "output_ps"])
            for name, clock, kind, sink, steps in branch_sections:
                for row in steps:
                    writer.writerow([CORNERS[name], clock, kind, sink, row["step"], row["instance"], row["master"],
                                     "" if row["input_ps"] is None else f"{row['input_ps']:.2f}",
                                     f"{row['output_ps']:.2f}"])

        shown = misses[:6]
        if len(misses) > len(shown):
            shown.append(f"{len(misses) - len(shown)} more in the clock report")
        return not misses, "; ".join(shown + [detail])

    return run("clock tree", check)


if __name__ == "__main__":
    sys.exit(main())
