#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import flowlib

SIGNAL_LAYERS = range(1, 8)
ORIENT_MY = "FN"
ORIENT_R0 = "N"
SPARE_FLOP = re.compile(r"^spare_\d+_\d+_flop\d+$")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for tokens in self.statements(text, "COMPONENTS"):
            status = next((t for t in tokens if t in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            place = None
            if status and status != "UNPLACED":
                i = tokens.index(status)
                place = (int(tokens[i + 2]) / self.units, int(tokens[i + 3]) / self.units, tokens[i + 5])
            self.components[tokens[1]] = {"master": tokens[2], "place": place, "status": status}
        self.pins = {}
        for tokens in self.statements(text, "PINS"):
            layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    i = tokens.index(status)
                    place = (int(tokens[i + 2]) / self.units, int(tokens[i + 3]) / self.units)
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
            self.pins[tokens[1]] = {"layer": layer, "place": place, "use": use, "direction": direction}
        self.blockages = []
        for tokens in self.statements(text, "BLOCKAGES"):
            if "PLACEMENT" in tokens and "RECT" in tokens:
                i = tokens.index("RECT")
                box = [int(tokens[i + k]) / self.units for k in (2, 3, 6, 7)]
                self.blockages.append(tuple(box))
        self.nets = {}
        self.net_layers = defaultdict(set)
        for tokens in self.statements(text, "NETS"):
            self.nets[tokens[1]] = self.connections(tokens)
            self.net_layers[tokens[1]] = self.layers(tokens)
        self.special_layers = {}
        for tokens in self.statements(text, "SPECIALNETS"):
            self.special_layers[tokens[1]] = self.layers(tokens)

    @staticmethod
    def statements(text, section):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            return []
        statements = []
        current = []
        for token in match.group(1).split():
            if token == ";":
                if current:
                    statements.append(current)
                current = []
            else:
                current.append(token)
        return statements

    @staticmethod
    def connections(tokens):
        pairs = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            pairs.append((tokens[i + 1], tokens[i + 2]))
            i += 4
        return pairs

    @staticmethod
    def layers(tokens):
        return {tokens[i + 1] for i, t in enumerate(tokens[:-1]) if t in ("ROUTED", "NEW", "FIXED", "COVER") and re.match(r"M\d", tokens[i + 1])}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_range(text):
    low, high = text.split("-")
    return list(range(int(low[1:]), int(high[1:]) + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF with taps, before placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    args = parser.parse_args()

    settings = flowlib.read_settings(args.settings)
    masters = flowlib.read_lef_sizes(flowlib.lef_files(args.platform))
    report = Report()
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    def size(name):
        return masters[name]["size"]

    def is_macro(master):
        return masters[master]["class"].startswith("BLOCK")

    # Utilization: cells, taps and macros over the core, before placement
    core = (min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[1] for r in floorplan.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(layout):
        area = sum(size(c["master"])[0] * size(c["master"])[1] for c in layout.components.values())
        return area / core_area

    start = utilization(floorplan)
    target = settings["start_utilization"]
    report.result("utilization", abs(start - target) <= 0.01,
                  f"{100 * start:.1f}% at the start against {100 * target:.0f}% (within a point); "
                  f"{100 * utilization(placed):.1f}% after placement")
    # The die's aspect and area are goals of the sign-off limits, and are not checked here.

    # Macro keep-outs: no cell in a channel blockage or in a macro's halo
    macros = {n: c for n, c in placed.components.items() if is_macro(c["master"])}
    cells = {n: c for n, c in placed.components.items() if not is_macro(c["master"])}
    unplaced = [n for n, c in placed.components.items() if c["place"] is None]
    report.result("placed", not unplaced, f"{len(unplaced)} components unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    keepouts = [("channel", box) for box in placed.blockages]
    for name, macro in macros.items():
        box = box_of(macro["place"], size(macro["master"]))
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    intruders = []
    for name, cell in cells.items():
        if cell["place"] is None:
            continue
        box = box_of(cell["place"], size(cell["master"]))
        for owner, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} in {owner}")
                break
    report.result("keep-outs", not intruders,
                  f"{len(placed.blockages)} channel blockages, {len(intruders)} cells inside keep-outs"
                  + (f", such as {intruders[0]}" if intruders else ""))

    # Macros: body array of mirrored pairs with shared channels, predictor in the north-east corner
    body = {n: m for n, m in macros.items() if m["master"] == settings["body_master"]}
    predictor = {n: m for n, m in macros.items() if m["master"] == settings["predictor_master"]}
    rows, columns = int(settings["body_rows"]), int(settings["body_columns"])
    report.result("macro count", len(body) == rows * columns and len(predictor) == 4,
                  f"{len(body)} body and {len(predictor)} predictor macros")
    column_x = sorted({round(m["place"][0], 3) for m in body.values()})
    problems = []
    if len(column_x) != columns:
        problems.append(f"{len(column_x)} body columns")
    else:
        for index, x in enumerate(column_x):
            members = [n for n, m in body.items() if round(m["place"][0], 3) == x]
            orients = {body[n]["place"][2] for n in members}
            wanted = ORIENT_MY if index % 2 == 0 else ORIENT_R0
            if orients != {wanted}:
                problems.append(f"column {index} is {sorted(orients)}, not {wanted}")
            if len(members) != rows:
                problems.append(f"column {index} holds {len(members)} macros")
            banks = defaultdict(set)
            for name in members:
                bank = re.search(r"bank\D{0,4}(\d+)", name)
                copy = re.search(r"copy_?([ab])", name, re.I)
                if bank and copy:
                    banks[bank.group(1)].add(copy.group(1).lower())
            if any(copies != {"a", "b"} for copies in banks.values()) or len(banks) != rows // 2:
                problems.append(f"column {index} does not hold both copies of its banks: {dict(banks)}")
        body_width = size(settings["body_master"])[0]
        for pair in range(columns // 2):
            channel = column_x[2 * pair + 1] - (column_x[2 * pair] + body_width)
            if abs(channel - settings["body_channel"]) > 0.5:
                problems.append(f"channel {pair} is {channel:.2f} um")
            covered = any(b[0] <= column_x[2 * pair] + body_width + 0.01 and b[2] >= column_x[2 * pair + 1] - 0.01
                          for b in placed.blockages)
            if not covered:
                problems.append(f"channel {pair} has no placement blockage")
    predictor_w, predictor_h = size(settings["predictor_master"])
    if predictor:
        top = max(m["place"][1] + predictor_h for m in predictor.values())
        east = max(m["place"][0] + predictor_w for m in predictor.values())
        if abs(top - core[3]) > 0.3 or abs(east - core[2]) > 0.3:
            problems.append(f"predictor not in the north-east corner (top {top:.2f}, east {east:.2f})")
        if any(m["place"][2] != ORIENT_R0 for m in predictor.values()):
            problems.append("predictor macros not in R0")
    report.result("macro orientation", not problems, "; ".join(problems) or
                  f"{columns // 2} mirrored pairs of columns, {settings['body_channel']} um channels, predictor in the corner")

    # Pins: sides by prefix, lanes in order, clock and reset at the middle of the north edge
    die = placed.die
    sides = dict(zip(settings["pin_sides"][0::2], settings["pin_sides"][1::2]))
    layers = {"north": settings["pin_layers_north_south"], "south": settings["pin_layers_north_south"],
              "east": settings["pin_layers_east_west"], "west": settings["pin_layers_east_west"]}
    wrong = []
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        base = name.split("[")[0]
        wanted = "north" if base in settings["centre_pins"] else next(
            (s for prefix, s in sides.items() if base.startswith(prefix)), None)
        if side != wanted:
            wrong.append(f"{name} on the {side} edge")
        elif pin["layer"] not in layers[side]:
            wrong.append(f"{name} on {pin['layer']}")
    centre_x = (die[0] + die[2]) / 2
    for name in settings["centre_pins"]:
        pin = placed.pins.get(name)
        if pin is None or pin["place"] is None or abs(pin["place"][0] - centre_x) > 2.0:
            wrong.append(f"{name} not at the middle of the north edge")
    group_widths = dict(zip(settings["pin_groups"][0::2], map(int, settings["pin_groups"][1::2])))
    lane_x = defaultdict(list)
    for name, pin in placed.pins.items():
        match = re.match(r"(dq_lane_\w+)\[(\d+)\]$", name)
        if match and match.group(1) in group_widths and pin["place"]:
            lane_x[int(match.group(2)) // group_widths[match.group(1)]].append(pin["place"][0])
    lanes = sorted(lane_x)
    if not lanes:
        wrong.append("no lane pins found")
    for lane, following in zip(lanes, lanes[1:]):
        if max(lane_x[lane]) > min(lane_x[following]):
            wrong.append(f"lane {lane} pins are not all west of lane {following}")
    report.result("pin sides", not wrong, f"{len(wrong)} faults" + (f", such as {', '.join(wrong[:3])}" if wrong else
                  f" in {len(placed.pins)} pins, {len(lanes)} lanes in order"))

    check_chains(placed, masters, settings, report)

    # Routing layers: signals within M1 to M7, M8 and M9 for supply only
    signal = SIGNAL_LAYERS
    supply = settings["supply_layers"]
    faults = []
    for name in ("signal_layers", "clock_layers"):
        if not set(layer_range(settings[name])) <= set(signal):
            faults.append(f"{name} set to {settings[name]}")
    if any(int(layer[1:]) in signal for layer in supply):
        faults.append("supply layers overlap the signal layers")
    for name, used in placed.net_layers.items():
        above = [layer for layer in used if int(layer[1:]) not in signal]
        if above:
            faults.append(f"net {name} on {above}")
    for name, pin in placed.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and int(pin["layer"][1:]) not in signal:
            faults.append(f"pin {name} on {pin['layer']}")
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != settings["supply_pin_layer"]:
            faults.append(f"supply pin {name} on {pin['layer']}")
    for name, used in placed.special_layers.items():
        if name not in ("VDD", "VSS") and used & set(supply):
            faults.append(f"special net {name} on {sorted(used & set(supply))}")
    for layer in supply:
        if not any(layer in used for used in placed.special_layers.values()):
            faults.append(f"no supply straps on {layer}")
    pdn_layers = set(re.findall(r"-layer (M\d)", open(args.pdn).read()))
    if not set(supply) <= pdn_layers:
        faults.append(f"the grid script draws no straps on {sorted(set(supply) - pdn_layers)}")
    report.result("routing layers", not faults, "; ".join(faults[:3]) or
                  f"signals on {settings['signal_layers']} within M1 to M7, {' and '.join(supply)} for supply only")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


def check_chains(layout, masters, settings, report):
    """Scan chains from each scan_in port through SI pins to the matching scan_out port."""
    sinks = defaultdict(list)
    driver = {}
    net_of = {}
    for net, pairs in layout.nets.items():
        for inst, pin in pairs:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if layout.pins[pin]["direction"] == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    sinks[net].append((inst, pin))
                continue
            master = layout.components[inst]["master"]
            direction = masters[master]["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))

    def master_of(inst):
        return layout.components[inst]["master"]

    def through(inst):
        """Input pin of a buffer, an inverter or a clock gate, with its inversion."""
        master = master_of(inst)
        if master.startswith("ICG"):
            return "CLK", False
        if re.match(r"(BUF|HB)", master):
            return "A", False
        if re.match(r"(INV|CKINV)", master):
            return "A", True
        return None, False

    def source(inst, pin):
        """Port that reaches a pin through buffers, inverters and clock gates, and the parity."""
        inverted = False
        net = net_of.get((inst, pin))
        for _ in range(64):
            if net is None or net not in driver:
                return None, inverted
            kind, name = driver[net]
            if kind == "PIN":
                return name, inverted
            pin_in, inverts = through(kind)
            if pin_in is None:
                return None, inverted
            inverted ^= inverts
            net = net_of.get((kind, pin_in))
        return None, inverted

    def next_scan(net):
        """SI pins and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in sinks.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|HB|INV)", master_of(inst)) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found

    scan_flops = [n for n, c in layout.components.items() if c["master"].startswith("SDFH")]
    chain_clocks = []
    for port, count in zip(settings["scan_chain_clocks"][0::2], settings["scan_chain_clocks"][1::2]):
        chain_clocks += [port] * int(count)
    pattern = re.compile(" ".join(settings["sync_first_stage_pattern"]))
    faults = []
    seen = set()
    lengths = []
    spare_faults = []
    for index, clock in enumerate(chain_clocks):
        port = f"{settings['scan_in_port']}[{index}]"
        net = net_of.get(("PIN", port))
        if net is None:
            faults.append(f"{port} connects to nothing")
            continue
        chain = []
        ends = None
        while True:
            reached = [r for r in next_scan(net) if r[0] == "PIN" or r not in seen]
            scan_in = [r for r in reached if r[1] == "SI"]
            outputs = [r for r in reached if r[0] == "PIN" and r[1].startswith(settings["scan_out_port"] + "[")]
            if len(scan_in) == 1 and not outputs:
                inst = scan_in[0][0]
                seen.add(scan_in[0])
                chain.append(inst)
                net = net_of.get((inst, "QN"))
                if net is None:
                    faults.append(f"chain {index} stops at {inst}")
                    break
            elif len(outputs) == 1 and not scan_in:
                ends = outputs[0][1]
                break
            else:
                faults.append(f"chain {index} forks or stops after {chain[-1] if chain else port}: {reached[:3]}")
                break
        lengths.append(len(chain))
        if ends and ends != f"{settings['scan_out_port']}[{index}]":
            faults.append(f"chain {index} ends at {ends}")
        clocks = {source(inst, "CLK")[0] for inst in chain}
        if clocks != {clock}:
            faults.append(f"chain {index} on clocks {sorted(map(str, clocks))}, not {clock}")
        if chain and pattern.search(chain[-1]):
            faults.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
        spares = [inst for inst in chain if SPARE_FLOP.match(inst)]
        print(f"chain {index:2d} on {clock}: {len(chain)} flops, {len(spares)} spare")
        for inst in spares:
            spare_clock = source(inst, "CLK")[0]
            if spare_clock != clock:
                spare_faults.append(f"{inst} on {spare_clock} in chain {index} of {clock}")
    left = [n for n in scan_flops if (n, "SI") not in seen]
    if left:
        faults.append(f"{len(left)} scan flops on no chain, such as {left[0]}")
    enable_faults = []
    for inst in scan_flops:
        port, inverted = source(inst, "SE")
        if port != settings["scan_enable_port"] or inverted:
            enable_faults.append(inst)
    if enable_faults:
        faults.append(f"{len(enable_faults)} SE pins not driven by {settings['scan_enable_port']} in its own polarity, "
                      f"such as {enable_faults[0]}")
    enable_net = net_of.get(("PIN", settings["scan_enable_port"]))
    direct = len(sinks.get(enable_net, []))
    if direct > settings["scan_enable_fanout"]:
        faults.append(f"{settings['scan_enable_port']} drives {direct} pins with no buffer tree")
    report.result("scan chains", not faults, "; ".join(faults[:4]) or
                  f"{len(chain_clocks)} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"{len(scan_flops)} scan flops, {settings['scan_enable_port']} on a buffer tree "
                  f"({direct} loads at the port)")

    spare_flops = [n for n in layout.components if SPARE_FLOP.match(n)]
    off_chain = [n for n in spare_flops if (n, "SI") not in seen]
    if off_chain:
        spare_faults.insert(0, f"{len(off_chain)} spare flops on no chain, such as {off_chain[0]}")
    report.result("spare flops", not spare_faults, "; ".join(spare_faults[:4]) or
                  f"{len(spare_flops)} spare flops, each in a chain of its own clock")


if __name__ == "__main__":
    sys.exit(main())
