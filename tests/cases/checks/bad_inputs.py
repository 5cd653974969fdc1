#!/usr/bin/env python3
"""Copies of a layout, netlist or RTL with one known fault each, for the project's own checks to fail on."""
import argparse
import fnmatch
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import flowlib

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "settings.tcl")


def replace_once(text, pattern, replacement, what, flags=re.M):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"bad_inputs: {what} not found")
    return result


def add_components(text, lines):
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = replace_once(text, r"^COMPONENTS \d+ ;", f"COMPONENTS {count + len(lines)} ;", "COMPONENTS")
    return replace_once(text, r"^END COMPONENTS", "\n".join(lines) + "\nEND COMPONENTS", "END COMPONENTS")


def delay_macro_clock(text, pattern, master, stages):
    """Cells of one master put in series before the clock pin of the first macro whose name matches."""
    macro = re.search(r"^\s+- (" + pattern + r") fakeram_32x46 \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    if not macro:
        sys.exit(f"bad_inputs: no body macro named like {pattern}")
    name, x, y = macro.group(1), macro.group(2), macro.group(3)
    pin = f"( {name} clk )"
    match = re.search(r"^\s+- (\S+)((?:(?!;).)*?)" + re.escape(pin), text, re.M | re.S)
    if not match:
        sys.exit(f"bad_inputs: no net reaches {name} clk")
    text = text[:match.start()] + text[match.start():match.end()].replace(pin, "( delay_0 A )") + text[match.end():]
    text = add_components(text, [f"    - delay_{i} {master} + PLACED ( {x} {y} ) N ;" for i in range(stages)])
    nets = [f"    - delay_net_{i} ( delay_{i} Y ) ( delay_{i + 1} A ) + USE CLOCK ;" for i in range(stages - 1)]
    nets.append(f"    - delay_net_{stages - 1} ( delay_{stages - 1} Y ) {pin} + USE CLOCK ;")
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = replace_once(text, r"^NETS \d+ ;", f"NETS {count + stages} ;", "NETS")
    text = replace_once(text, r"^END NETS", "\n".join(nets) + "\nEND NETS", "END NETS")
    return text, name


def clock(source, target):
    """Eight delay cells put in series before the clock pin of the first body macro."""
    text, name = delay_macro_clock(open(source).read(), r"\S+", "HB4xp67_ASAP7_75t_R", 8)
    open(target, "w").write(text)
    return f"8 delay cells before {name} clk"


def clock_macro(source, target):
    """A buffer put before the clock pin of one body macro, so that its clock comes after those of its flops
    while the insertion delay and the spread stay within their limits. A BUFx4f adds about 35 ps, enough
    for a macro whose clock comes early."""
    text, name = delay_macro_clock(open(source).read(), re.escape(r"u_replay.u_store.g_bank\[0\].u_copy_a.u_ram"),
                                   "BUFx4f_ASAP7_75t_L", 1)
    open(target, "w").write(text)
    return f"a buffer before {name} clk"


def net_around(text, position):
    """Start and end of the DEF net statement that holds a position, and its connections."""
    start = text.rfind("\n    - ", 0, position) + 1
    end = text.index(";", position) + 1
    head = re.split(r"\s\+\s", text[start:end], maxsplit=1)[0]
    return start, end, re.findall(r"\( (\S+) (\S+) \)", head)


def clock_reach(source, target):
    """A clone of the smallest clock gate, placed across the die from it, takes half of the gate's loads."""
    text = open(source).read()
    gates = dict(re.findall(r"^\s+- (\S+) (ICG\w+) \+ (?:PLACED|FIXED) ", text, re.M))
    # A gate that the tree stage has cloned already would get a second clone of the same name.
    gates = {gate: master for gate, master in gates.items()
             if not re.search(r"_clone\d+$", gate) and f"{gate}_clone1" not in gates}
    outputs = []
    for match in re.finditer(r"\( (\S+) GCLK \)", text):
        if match.group(1) in gates:
            start, end, pins = net_around(text, match.start())
            loads = [pin for pin in pins if pin != (match.group(1), "GCLK")]
            if len(loads) >= 2:
                outputs.append((len(loads), match.group(1), start, end, loads))
    if not outputs:
        sys.exit("bad_inputs: no clock gate drives two loads or more")
    _, gate, start, end, loads = min(outputs)
    moved = loads[len(loads) // 2:]
    clone = f"{gate}_clone1"

    # Moved loads onto the clone's own output net
    statement = text[start:end]
    for instance, pin in moved:
        statement = statement.replace(f" ( {instance} {pin} )", "", 1)
    name = re.match(r"\s*- (\S+)", statement).group(1)
    text = text[:start] + statement + text[end:]
    edits = 0
    for pin in ("CLK", "ENA", "SE"):
        match = re.search(rf"\( {re.escape(gate)} {pin} \)", text)
        if match:
            net_start, _, _ = net_around(text, match.start())
            head = re.match(r"\s*- \S+", text[net_start:]).end() + net_start
            text = text[:head] + f" ( {clone} {pin} )" + text[head:]
            edits += 1
    if edits != 3:
        sys.exit(f"bad_inputs: {gate} lacks a clock, enable or test enable net")
    loads_text = " ".join(f"( {instance} {pin} )" for instance, pin in moved)
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = replace_once(text, r"^NETS \d+ ;", f"NETS {count + 1} ;", "NETS")
    text = replace_once(text, r"^END NETS", f"    - {name}_clone1 ( {clone} GCLK ) {loads_text} + USE CLOCK ;\nEND NETS",
                        "END NETS")

    # The clone stands across the die from the gate.
    x0, y0, x1, y1 = (int(value) for value in
                      re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    place = re.search(rf"^\s+- {re.escape(gate)} \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    x, y = x0 + x1 - int(place.group(1)), y0 + y1 - int(place.group(2))
    text = add_components(text, [f"    - {clone} {gates[gate]} + PLACED ( {x} {y} ) N ;"])
    open(target, "w").write(text)
    return f"{clone} at ( {x / 1000:.1f} {y / 1000:.1f} ) drives {len(moved)} of the {len(loads)} loads of {gate}"


def hold(source, target):
    """Hold buffers added, one for every five cells."""
    text = open(source).read()
    cells = len(re.findall(r"^\s+- \S+ \S+_ASAP7_75t_\w+ ", text, re.M))
    lines = [f"    - hold_bad_{i} BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for i in range(cells // 5)]
    open(target, "w").write(add_components(text, lines))
    return f"{len(lines)} BUFx4 cells named hold_bad_*"


def vt(source, target):
    """Two of every five logic cells turned to their SLVT twin."""
    text = open(source).read()
    index = 0

    def swap(match):
        nonlocal index
        index += 1
        return match.group(1) + ("SL" if index % 5 < 2 else match.group(2))
    text = re.sub(r"^(\s+- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L)\b", swap, text, flags=re.M)
    open(target, "w").write(text)
    return f"two of every five of {index} RVT and LVT cells made SLVT"


def utilization(source, target):
    """The top twentieth of the rows taken away, so the same cells fill a smaller core."""
    text = open(source).read()
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    top = set(heights[-len(heights) // 20:])
    text = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", lambda m: "" if int(m.group(1)) in top else m.group(0),
                  text, flags=re.M)
    open(target, "w").write(text)
    return f"{len(top)} of {len(heights)} rows removed"


def scan(source, target):
    """The scan enable of one flop tied low, so the chain through it captures its D input."""
    text = open(source).read()
    match = re.search(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(.*?\.SE\(([^)]*)\)", text, re.M | re.S)
    if not match:
        sys.exit("bad_inputs: no scan flop found")
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    open(target, "w").write(text)
    return f"SE of {match.group(1)} tied low"


SPARE_CELL = re.compile(r"^\s+- (spare_(\d+)_(\d+)_[a-z]+\d+) (\S+) [^;\n]*?\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                        re.M)
# Cells that the spare reach leaves out: macros, taps, fill, decaps and ties
NOT_LOGIC = re.compile(r"^(fakeram|FILLER|TAPCELL|DECAP|TIE)")


def spare_groups(text):
    groups = {}
    for match in SPARE_CELL.finditer(text):
        groups.setdefault(f"spare_{match.group(2)}_{match.group(3)}", []).append(
            (match.group(1), int(match.group(5)), int(match.group(6))))
    if not groups:
        sys.exit("bad_inputs: the layout holds no spare cells")
    return groups


def without_spares(source, target, names):
    """A DEF and the netlist beside it (the same name with .v) with the named spare cells taken out."""
    text = open(source).read()
    pattern = "|".join(re.escape(name) for name in names)
    text, count = re.subn(rf"^\s+- ({pattern}) .*\n", "", text, flags=re.M)
    if count != len(names):
        sys.exit(f"bad_inputs: found {count} of {len(names)} spare cells in {source}")
    total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = replace_once(text, r"^COMPONENTS \d+ ;", f"COMPONENTS {total - count} ;", "COMPONENTS")
    nets = text.index("\nNETS ")
    text = text[:nets] + re.sub(rf" \( (?:{pattern}) \S+ \)", "", text[nets:])
    open(target, "w").write(text)

    netlist_source = os.path.splitext(source)[0] + ".v"
    netlist_target = os.path.splitext(target)[0] + ".v"
    text = open(netlist_source).read()
    text, count = re.subn(rf"^\s*\w+\s+({pattern})\s*\(.*?\)\s*\)\s*;\n", "", text, flags=re.M | re.S)
    if count != len(names):
        sys.exit(f"bad_inputs: found {count} of {len(names)} spare cells in {netlist_source}")
    open(netlist_target, "w").write(text)


def spares(source, target):
    """The XOR taken out of the first spare group."""
    groups = spare_groups(open(source).read())
    group = sorted(groups)[0]
    names = [name for name, _, _ in groups[group] if re.search(r"_xor\d+$", name)]
    if not names:
        sys.exit(f"bad_inputs: {group} holds no XOR")
    without_spares(source, target, names)
    return f"{' '.join(names)} taken out of {group}"


def spares_reach(source, target):
    """Whole spare groups taken out, each time the one that leaves some logic cell farthest from the others,
    until a cell lies beyond the reach. One group is enough where the grid has an edge or a macro beside it."""
    text = open(source).read()
    limit = flowlib.read_settings(SETTINGS)["spare_reach"] * 1000
    groups = spare_groups(text)
    boxes = {group: (min(x for _, x, _ in cells), min(y for _, _, y in cells), max(x for _, x, _ in cells),
                     max(y for _, _, y in cells)) for group, cells in groups.items()}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = [(int(x), int(y)) for name, master, x, y in
             re.findall(r"^\s+- (\S+) (\S+) [^;\n]*?\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M)
             if not name.startswith("spare_") and not NOT_LOGIC.match(master)]

    removed = []
    farthest = 0
    while farthest <= limit:
        kept = sorted(group for group in boxes if group not in removed)
        if len(kept) < 3:
            sys.exit("bad_inputs: no choice of spare groups leaves a cell out of reach")
        # Taking out a group moves each cell that it served to the cell's second nearest group.
        served = {group: 0 for group in kept}
        moved = {group: 0 for group in kept}
        for x, y in cells:
            (first, group), (second, _) = sorted(
                (max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]), name)
                for name, b in ((name, boxes[name]) for name in kept))[:2]
            served[group] = max(served[group], first)
            moved[group] = max(moved[group], second)
        farthest, group = max((max([moved[g]] + [served[h] for h in kept if h != g]), g) for g in kept)
        removed.append(group)
    without_spares(source, target, [name for group in removed for name, _, _ in groups[group]])
    return (f"{len(removed)} spare group{'s' if len(removed) > 1 else ''} taken out ({', '.join(removed)}), "
            f"a cell left about {farthest / 1000:.0f} um from the nearest group")


def spares_sync(source, target):
    """The group nearest to a synchronizer of the APB register file among those that lie beyond
    spare_apb_distance of its other flops, clocked by apb_pclk. The synchronizers are told by their RTL
    instance names (u_sync_*) here, so that the bad input does not lean on the check's own reading of the
    netlist. The DEF keeps its placement, and the flops' clock pins move in its nets and in the netlist."""
    settings = flowlib.read_settings(SETTINGS)
    limit = settings["spare_apb_distance"]
    pattern = re.compile(fnmatch.translate(str(settings["spare_apb_cells"])))
    layout = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", layout, re.M | re.S).group(1)
    synchronizers, others = [], []
    for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+) [^;\n]*?\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section, re.M):
        name = name.replace("\\", "")
        if pattern.match(name) and re.match(r"DFF|SDF", master):
            point = (int(x) / units, int(y) / units)
            (synchronizers if re.search(r"\.u_sync\w*\.", name) else others).append((point, name))
    if not synchronizers or not others:
        sys.exit("bad_inputs: the layout needs flops of the APB register file both in and outside synchronizers")

    netlist = open(os.path.splitext(source)[0] + ".v").read()
    statements = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)))
        statements[match.group(2)] = (match.group(1), match, pins)
    driver = {pins[pin]: name for name, (_, _, pins) in statements.items() for pin in ("Y", "GCLK") if pin in pins}

    def clock_port(name):
        net = statements[name][2].get("CLK")
        for _ in range(32):
            if net not in driver:
                return net
            master, _, pins = statements[driver[net]]
            net = pins.get("CLK" if master.startswith("ICG") else "A")
        return None

    flops = {name: clock_port(name) for name in statements if re.match(r"spare_\d+_\d+_flop\d+$", name)}
    onto = next((name for name in sorted(flops) if flops[name] == "apb_pclk"), None)
    candidates = []
    for group, cells in sorted(spare_groups(layout).items()):
        points = [(x / units, y / units) for _, x, y in cells]
        members = sorted(name for name, _, _ in cells if name in flops)
        near = min((abs(p[0] - s[0]) + abs(p[1] - s[1]), name) for p in points for s, name in synchronizers)
        far = min(abs(p[0] - o[0]) + abs(p[1] - o[1]) for p in points for o, _ in others)
        if members and near[0] <= limit and far > limit and all(flops[name] == "clk" for name in members):
            candidates.append((near, far, group, members))
    if not candidates or onto is None:
        sys.exit("bad_inputs: no clk group lies near a synchronizer of the APB register file alone, "
                 "or no spare flop is on apb_pclk")
    (distance, synchronizer), far, group, members = min(candidates)

    clock_net = statements[onto][2]["CLK"]
    for name in members:
        statement = statements[name][1].group(0)
        body = re.sub(r"\.CLK\(\s*(\\\S+|[^()\s]*)\s*\)", lambda _: f".CLK({clock_net} )", statement, count=1)
        netlist = netlist.replace(statement, body, 1)
        layout = replace_once(layout, rf" \( {name} CLK \)", "", f"{name} CLK in the nets")
        layout = replace_once(layout, rf"\( {onto} CLK \)", f"( {onto} CLK ) ( {name} CLK )", f"{onto} CLK in the nets")
    open(target, "w").write(layout)
    open(os.path.splitext(target)[0] + ".v", "w").write(netlist)
    return (f"{group} clocked by apb_pclk, {distance:.1f} um from {synchronizer} and {far:.1f} um from the "
            f"nearest other flop of {settings['spare_apb_cells']}")


def scan_spares(source, target):
    """A spare flop of the apb_pclk chain given the clock of a clk spare flop, so it shifts in a chain of the
    other clock. Clock nets are followed back through the outputs of buffers, inverters and clock gates."""
    text = open(source).read()
    statements = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)))
        statements[match.group(2)] = (match.group(1), match, pins)
    driver = {pins[pin]: name for name, (_, _, pins) in statements.items() for pin in ("Y", "GCLK") if pin in pins}

    def clock_port(name):
        net = statements[name][2].get("CLK")
        for _ in range(32):
            if net not in driver:
                return net
            master, _, pins = statements[driver[net]]
            net = pins.get("CLK" if master.startswith("ICG") else "A")
        return None

    spares = {name: clock_port(name) for name in sorted(statements) if re.match(r"spare_\d+_\d+_flop\d+$", name)}
    moved = next((name for name, clock in spares.items() if clock == "apb_pclk"), None)
    onto = next((name for name, clock in spares.items() if clock == "clk"), None)
    if moved is None or onto is None:
        sys.exit("bad_inputs: the netlist needs spare flops on both clocks")
    match = statements[moved][1]
    clock_net = statements[onto][2]["CLK"]
    body = re.sub(r"\.CLK\(\s*(\\\S+|[^()\s]*)\s*\)", lambda _: f".CLK({clock_net} )", match.group(0), count=1)
    open(target, "w").write(text[:match.start()] + body + text[match.end():])
    return f"{moved} clocked from the clock net of {onto}"


def xprop(source, target):
    """An RTL copy in which dq_valid keeps its value through reset."""
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, "tekoa_output_stage.sv")
    text = open(path).read()
    text = replace_once(text, r"^(\s+if \(rst\) begin\n)\s+dq_valid <= 1'b0;\n", r"\1", "the reset of dq_valid")
    open(path, "w").write(text)
    return "reset of dq_valid removed"


def main():
    faults = {"clock": clock, "clock_macro": clock_macro, "clock_reach": clock_reach, "hold": hold, "vt": vt,
              "utilization": utilization, "scan": scan, "scan_spares": scan_spares, "spares": spares,
              "spares_reach": spares_reach, "spares_sync": spares_sync, "xprop": xprop}
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(faults))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    print(f"bad input {args.target}: {faults[args.fault](args.source, args.target)}")


if __name__ == "__main__":
    main()
