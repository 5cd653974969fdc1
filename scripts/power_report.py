#!/usr/bin/env python3
"""Power tables of a sign-off power run, for the run records."""
import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

# Specification's macro estimates, mW per instance
SPEC_MACRO_MW = {"fakeram_32x46": 1.5, "fakeram7_256x34": 3.0}

SRAM_PARTS = {"fakeram_32x46": "Body SRAMs", "fakeram7_256x34": "Predictor SRAMs"}
UNITS = ["u_input", "u_pass", "u_issue", "u_predictor", "u_tracker", "u_directory", "u_replay.u_store",
         "u_replay.u_crossbar", "u_replay.u_lanes", "u_replay.u_sequencer", "u_replay", "u_checkpoint",
         "u_output", "u_core_regs", "u_apb_regs"]
REPLAY_PARTS = ("u_store", "u_crossbar", "u_lanes", "u_sequencer")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_CELL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
ANONYMOUS = re.compile(r"^_\d+_$")
LOAD_ENABLE = re.compile(r"\$_(S|AL)?DFF(SR|C)?E_")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}


class ReportError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    return path


def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError as error:
                raise ReportError(f"{path} line {number} unparsed ({error}): {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise ReportError(f"{path} line {number}: total_w is not the sum of its parts")
            if fields[0] in instances:
                raise ReportError(f"{path} line {number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise ReportError(f"{path} lists no instances")
    return instances


def read_activity(path):
    """Toggles per second and static probability of each pin, by instance.pin name."""
    activity = {}
    applying = False
    with open(need(path)) as tcl:
        for number, line in enumerate(tcl, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)

            # The file ends with the loop that applies the table, which is not data.
            if match and not applying:
                try:
                    values = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise ReportError(f"{path} line {number} unparsed: {line!r}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = values
            elif line.startswith("foreach ") and not applying:
                applying = True
            elif not applying or (line.startswith("set ") and "::so::activity(" in line):
                raise ReportError(f"{path} line {number} unparsed: {line!r}")
    for clock in ("clk", "apb_pclk"):
        if clock not in activity:
            raise ReportError(f"{path} has no activity for the clock port {clock}")
    return activity


def read_netlist(path):
    """Cell and pin-to-net map of each instance, and the input ports."""
    text = open(need(path)).read()
    header, _, body = text.partition(");")
    if not header.lstrip().startswith("module ") or "endmodule" not in body:
        raise ReportError(f"{path} is not a one-module netlist")
    cells, pins, inputs = {}, {}, set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire ", "output ", "inout ", "endmodule")):
            continue
        if statement.startswith("input "):
            inputs.add(statement.split()[-1])
            continue
        match = re.match(r"^(\S+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ReportError(f"{path}: unparsed statement {statement[:80]!r}")
        cells[match.group(2)] = match.group(1)
        pins[match.group(2)] = dict(re.findall(r"\.(\w+)\(\s*([^(){},\s]+)\s*\)", match.group(3)))
    return cells, pins, inputs


def trace_clocks(cells, pins, inputs):
    """Root port and first clock gate above every clock pin, and the buffers on the way."""
    drivers = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    sinks = {}
    for instance, cell in cells.items():
        for pin in ("CLK", "clk"):
            if pin in pins[instance] and (REGISTER_CELL.match(cell) or cell.startswith("ICG") or cell in SRAM_PARTS):
                sinks[instance] = pins[instance][pin]

    traced, buffers = {}, set()

    def trace(net):
        if net in traced:
            return traced[net]
        if net not in drivers:
            if net not in inputs:
                raise ReportError(f"clock net {net} has no driver and is no input port")
            traced[net] = (net, None)
            return traced[net]
        instance, pin = drivers[net]
        cell = cells[instance]
        if pin == "GCLK":
            root, _ = trace(pins[instance]["CLK"])
            traced[net] = (root, instance)
        elif pin == "Y" and BUFFER_CELL.match(cell):
            buffers.add(instance)
            traced[net] = trace(pins[instance]["A"])
        else:
            raise ReportError(f"clock net {net} is driven by {instance} ({cell}), not a buffer or clock gate")
        return traced[net]

    return {instance: trace(net) for instance, net in sinks.items()}, buffers


def part_of(name, cell, clock_buffers):
    if cell in SRAM_PARTS:
        return SRAM_PARTS[cell]
    if not STANDARD_CELL.search(cell):
        raise ReportError(f"cannot classify {name} ({cell}): neither a kit SRAM nor a standard cell")
    if PHYSICAL_CELL.match(cell):
        return "Fill and taps"
    if name.startswith("clkmacro_"):
        return "  SRAM clock buffers"
    if name.startswith("clkbuf_") or name in clock_buffers:
        return "  tree buffers and inverters"
    if cell.startswith("ICG"):
        return "  clock gates"
    if REGISTER_CELL.match(cell):
        return "Registers"
    if name.startswith("hold_"):
        return "Hold cells"
    return "Logic"


def unit_of(name, cell, clock_buffers):
    if PHYSICAL_CELL.match(cell):
        return "fill and taps"
    if name.startswith(("clkbuf_", "clkmacro_")) or name in clock_buffers:
        return "clock tree"
    if "." in name:
        first, second = name.split(".")[:2]
        if first == "u_replay" and second in REPLAY_PARTS:
            return f"u_replay.{second}"
        return first
    if name.startswith("hold_"):
        return "top level, hold cells"
    if "$" in name:
        return "top level, RTL registers"
    if ANONYMOUS.match(name):
        return "top level, unnamed logic"
    return "top level, flow buffers"


def register_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def macro_kind(name):
    for pattern, kind in ((r"\.u_copy_a\.", "body copy a"), (r"\.u_copy_b\.", "body copy b"),
                          (r"\.g_way\[\d+\]\.", "predictor way")):
        if re.search(pattern, name):
            return kind
    raise ReportError(f"cannot tell the kind of SRAM {name}")


def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(headers))]
    lines = []
    for number, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def part_tables(instances, clock_buffers):
    order = ["Body SRAMs", "Predictor SRAMs", "Clock network", "  tree buffers and inverters",
             "  SRAM clock buffers", "  clock gates", "Registers", "Hold cells", "Logic", "Fill and taps"]

    # by part and by unit
    parts = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in order}
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *power) in instances.items():
        part = part_of(name, cell, clock_buffers)
        for sums in (parts[part], parts["Clock network"]) if part.startswith("  ") else (parts[part],):
            sums[0] += 1
            for i, value in enumerate(power):
                sums[i + 1] += value
        unit = units[unit_of(name, cell, clock_buffers)]
        column = {"Body SRAMs": 1, "Predictor SRAMs": 1, "Registers": 2, "  clock gates": 3}.get(part, 4)
        unit[0] += 1
        unit[column] += power[3]
        unit[5] += power[3]

    # totals and estimates
    file_total = sum(power[4] for power in instances.values())
    library = [sum(parts[part][i] for part in order if not part.startswith("  ")) for i in range(5)]
    if abs(library[4] - file_total) > 1e-9 * file_total or library[0] != len(instances):
        raise ReportError("the parts do not add up to the instances' total")
    macro_count = {cell: sum(1 for other, *_ in instances.values() if other == cell) for cell in SPEC_MACRO_MW}
    estimates = sum(count * SPEC_MACRO_MW[cell] for cell, count in macro_count.items()) * 1e-3
    terms = " + ".join(f"{count} x {SPEC_MACRO_MW[cell]:g}" for cell, count in macro_count.items())
    rows = [[part, sums[0]] + [mw(value) for value in sums[1:]] for part, sums in parts.items()]
    rows.append(["Total by the libraries", library[0]] + [mw(value) for value in library[1:]])
    rows.append([f"Specification's macro estimates ({terms})", "", "", "", "", mw(estimates)])
    rows.append(["power_mw (libraries + estimates)", "", "", "", "", mw(library[4] + estimates)])
    out = ["Power by part, mW, TT, workload activity",
           table(["Part", "Instances", "Internal", "Switching", "Leakage", "Total"], rows),
           "Only the last two rows hold the specification's macro estimates. The SRAM rows are their "
           "Liberty power alone.",
           f"The total matches the sum of total_w over the {len(instances)} lines of instances.tsv "
           f"({mw(file_total)} mW)."]
    unnamed = sorted(buffer for buffer in clock_buffers if not buffer.startswith(("clkbuf_", "clkmacro_")))
    if unnamed:
        out.append(f"{len(unnamed)} buffers on clock nets are not named clkbuf_ or clkmacro_ and are counted "
                   f"in the clock network, first {unnamed[0]}.")

    # by unit
    listed = [u for u in UNITS if u in units]
    others = sorted(u for u in units if u not in UNITS and u.startswith("u_"))
    top = sorted(u for u in units if u not in UNITS and not u.startswith("u_"))
    rows = [["u_replay, rest" if u == "u_replay" else u, units[u][0]] + [mw(v) for v in units[u][1:]]
            for u in listed + others + top]
    out += ["", "Power by unit, mW (clock gates in their unit, clock tree buffers in their own row)",
            table(["Unit", "Instances", "SRAMs", "Registers", "Clock gates", "Other cells", "Total"], rows),
            "Synthesis named the cells of the unnamed logic row _N_, so their unit is not known."]
    return out


def macro_tables(instances, pin, per_macro):
    macros = []
    for name, (cell, *power) in instances.items():
        if cell in SRAM_PARTS:
            toggles, high = pin(name, "ce_in")
            macros.append({"kind": macro_kind(name), "name": name, "enabled": high, "toggles": toggles,
                           "power": power[3]})
    macros.sort(key=lambda macro: (macro["kind"], macro["name"]))

    rows = []
    for kind in sorted({macro["kind"] for macro in macros}):
        shares = [macro["enabled"] for macro in macros if macro["kind"] == kind]
        powers = [macro["power"] for macro in macros if macro["kind"] == kind]
        rows.append([kind, len(shares)]
                    + [f"{100 * value:.1f}" for value in (statistics.mean(shares), min(shares), max(shares))]
                    + [mw(value) for value in (statistics.mean(powers), min(powers), max(powers), sum(powers))])
    out = ["SRAM enabled share of cycles (static probability of ce_in) and Liberty power",
           table(["Kind", "Macros", "Enabled %", "min", "max", "Power mW", "min", "max", "sum"], rows)]
    if per_macro:
        out += ["", table(["Macro", "Kind", "Enabled %", "ce_in toggles/s", "Power mW"],
                          [[macro["name"], macro["kind"], f"{100 * macro['enabled']:.1f}",
                            f"{macro['toggles']:.3g}", mw(macro["power"])] for macro in macros])]
    return out


def register_tables(instances, activity, pin, clocks, clock_buffers, idle_share, top):
    groups = defaultdict(lambda: defaultdict(float))
    for name, (cell, *power) in instances.items():
        if not REGISTER_CELL.match(cell):
            continue
        root, gate = clocks[name]
        edges = pin(name, "CLK")[0] / 2
        root_edges = pin(root, "")[0] / 2
        if not root_edges:
            raise ReportError(f"the clock {root} of {name} never toggles")
        outputs = [activity[f"{name}.{p}"][0] for p in ("Q", "QN") if f"{name}.{p}" in activity]
        if not outputs:
            raise ReportError(f"no activity for the output of {name}")

        # A flop whose clock never rose takes no clock energy, so it is not counted as idle.
        idle = edges > 0 and max(outputs) < idle_share * edges
        unit = unit_of(name, cell, clock_buffers)
        for key in ((unit, register_name(name)), (unit, "")):
            group = groups[key]
            group["flops"] += 1
            group["idle"] += idle
            group["gated"] += gate is not None
            group["enable"] += bool(LOAD_ENABLE.search(name))
            group["edges"] += edges / root_edges
            group["loads"] += max(outputs) / edges if edges else 0
            group["power"] += power[3]
            if gate is None:
                group["ungated_power"] += power[3]
            if idle and gate is None:
                group["ungated_idle"] += 1
                group["ungated_idle_power"] += power[3]

    def row(label, group):
        flops = group["flops"]
        return [label, int(flops), int(group["idle"]), int(group["ungated_idle"]), mw(group["ungated_idle_power"]),
                int(group["gated"]), int(group["enable"]), f"{100 * group['edges'] / flops:.0f}",
                f"{100 * group['loads'] / flops:.1f}", mw(group["power"])]

    # tables, widest ungated idle first
    headers = ["Flops", "Idle", "Ungated idle", "Ungated idle mW", "Gated", "DFFE", "Edges %", "Loads %",
               "Total mW"]
    units = sorted((key for key in groups if not key[1]), key=lambda key: -groups[key]["ungated_idle_power"])
    registers = [key for key in groups if key[1]]
    widest = sorted(registers, key=lambda key: (-groups[key]["ungated_idle"], -groups[key]["ungated_idle_power"]))
    heaviest = sorted((key for key in registers if groups[key]["ungated_power"] > 0),
                      key=lambda key: -groups[key]["ungated_power"])
    total = defaultdict(float)
    for key in units:
        for field, value in groups[key].items():
            total[field] += value
    return [f"Idle registers: output toggles in under {100 * idle_share:g}% of the clock pin's rising edges",
            "Gated: behind a clock gate in the netlist. DFFE: load enable from synthesis. Edges %: clock pin's "
            "rising edges against its root clock's, mean. Loads %: output toggles per rising edge, mean. "
            "Power is the flops' own (internal + switching + leakage), without the clock tree's.",
            "", table(["Unit"] + headers, [row(key[0], groups[key]) for key in units] + [row("All", total)]),
            "", f"Widest ungated idle registers, first {top} of {len(widest)} (bit and generate indices and "
            "synthesis suffixes stripped)",
            table(["Register"] + headers, [row(key[1], groups[key]) for key in widest[:top]]),
            "", f"Ungated registers by the power of their ungated flops, idle or not, first {min(top, 10)}",
            table(["Register"] + headers, [row(key[1], groups[key]) for key in heaviest[:min(top, 10)]])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder holding power/ and activity/")
    parser.add_argument("--netlist", help="final netlist (default FOLDER/layout/final.v)")
    parser.add_argument("--idle-share", type=float, default=0.05,
                        help="a flop is idle when its output toggles in fewer than this share of its clock edges")
    parser.add_argument("--top", type=int, default=20, help="register groups listed")
    parser.add_argument("--macros", action="store_true", help="one row per SRAM")
    args = parser.parse_args()

    try:
        # inputs
        instances_path = os.path.join(args.folder, "power", "instances.tsv")
        activity_path = os.path.join(args.folder, "activity", "activity.tcl")
        netlist_path = args.netlist or os.path.join(args.folder, "layout", "final.v")
        instances = read_instances(instances_path)
        activity = read_activity(activity_path)
        cells, pins, inputs = read_netlist(netlist_path)
        clocks, clock_buffers = trace_clocks(cells, pins, inputs)

        # netlist against the power table
        differ = [name for name, (cell, *_) in instances.items()
                  if not PHYSICAL_CELL.match(cell) and cells.get(name) != cell]
        if differ:
            raise ReportError(f"{len(differ)} instances of {instances_path} differ from {netlist_path}, "
                              f"first {differ[0]}")

        def pin(instance, name):
            key = f"{instance}.{name}" if name else instance
            if key not in activity:
                raise ReportError(f"{activity_path} has no activity for {key}")
            return activity[key]

        # tables
        out = [f"Generated by scripts/power_report.py from {instances_path}, {activity_path} and {netlist_path}",
               ""]
        out += part_tables(instances, clock_buffers)
        out += [""] + macro_tables(instances, pin, args.macros)
        out += [""] + register_tables(instances, activity, pin, clocks, clock_buffers, args.idle_share, args.top)
    except (ReportError, OSError) as error:
        print(f"power_report: error: {error}", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
