#!/usr/bin/env python3
"""Spare groups of the base layout: mix, tie, clock and reach (a later ECO that uses spares is judged otherwise)."""
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

from checklib import CheckError, Netlist, area, is_macro, is_physical, masters

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import flowlib

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")


def tcl_list(text):
    """Words of a Tcl list, a braced word as one nested list."""
    words = []
    stack = [words]
    word = ""
    for char in text:
        if char == "{":
            stack.append([])
        elif char == "}":
            if word:
                stack[-1].append(word)
                word = ""
            if len(stack) == 1:
                raise CheckError(f"unbalanced braces in '{text}'")
            inner = stack.pop()
            stack[-1].append(inner)
        elif char.isspace():
            if word:
                stack[-1].append(word)
                word = ""
        else:
            word += char
    if word:
        stack[-1].append(word)
    if len(stack) != 1:
        raise CheckError(f"unbalanced braces in '{text}'")
    return words


def spare_settings(path):
    """Mix, tie and distances of the spare groups from the flow's settings."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    settings = flowlib.read_settings(path)
    names = ("spare_reach", "spare_apb_distance", "spare_apb_cells", "spare_mix", "spare_tie")
    missing = [name for name in names if name not in settings]
    if missing:
        raise CheckError(f"{path} sets no {' or '.join(missing)}")

    def words(name):
        value = settings[name]
        return tcl_list(" ".join(value) if isinstance(value, list) else str(value))

    mix = {}
    entries = words("spare_mix")
    if len(entries) % 2:
        raise CheckError(f"spare_mix in {path} is not a list of kinds and entries")
    for kind, entry in zip(entries[0::2], entries[1::2]):
        if not isinstance(kind, str) or not isinstance(entry, list) or len(entry) != 2 or not entry[1].isdigit():
            raise CheckError(f"spare_mix in {path} has a malformed entry for {kind}")
        mix[kind] = (entry[0], int(entry[1]))
    tie = words("spare_tie")
    if len(tie) != 2 or not all(isinstance(word, str) for word in tie):
        raise CheckError(f"spare_tie in {path} is not a kind and a master")
    if "flop" not in mix:
        raise CheckError(f"spare_mix in {path} holds no flop")
    clocks = settings.get("scan_chain_clocks")
    if not isinstance(clocks, list) or len(clocks) % 2:
        raise CheckError(f"{path} sets no scan_chain_clocks")
    return {"mix": mix, "tie": tuple(tie), "reach": float(settings["spare_reach"]),
            "apb_distance": float(settings["spare_apb_distance"]), "apb_cells": str(settings["spare_apb_cells"]),
            "clocks": clocks[0::2]}


def read_placement(path, library):
    """Master, centre and status of every component of a DEF, names without their escapes."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path} has no units or no COMPONENTS section")
    scale = int(units.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CheckError(f"{path} has a component statement that does not parse: {statement.strip()[:80]}")
        name, master = tokens[1].replace("\\", ""), tokens[2]
        if master not in library:
            raise CheckError(f"{path}: {name} is a {master}, which the LEF files do not hold")
        status = next((t for t in tokens if t in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        centre = None
        if status != "UNPLACED":
            i = tokens.index(status)
            x, y, orient = int(tokens[i + 2]) / scale, int(tokens[i + 3]) / scale, tokens[i + 5]
            width, height = library[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            centre = (x + width / 2, y + height / 2)
        components[name] = {"master": master, "centre": centre, "status": status}
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


class Connections:
    """Drivers and loads of the nets of a flat netlist, pin directions from the LEF files."""

    def __init__(self, path, top, library):
        netlist = Netlist(path, top)
        self.library = library
        self.instances = {}
        for name, (master, pins) in netlist.instances.items():
            self.instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in pins.items() if net})
        self.inputs = {f"{name}[{index}]" if index is not None else name
                       for direction, name, index in netlist.ports if direction == "input"}
        self.outputs = {f"{name}[{index}]" if index is not None else name
                        for direction, name, index in netlist.ports if direction != "input"}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in library:
                raise CheckError(f"{path}: {name} is a {master}, which the LEF files do not hold")
            directions = library[master]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def pins(self, instance, direction):
        master, pins = self.instances[instance]
        records = self.library[master]["pins"]
        return [pin for pin in pins if records.get(pin, {}).get("direction") == direction
                and records[pin]["use"] not in ("POWER", "GROUND")]

    def is_flop(self, instance):
        pins = self.library[self.instances[instance][0]]["pins"]
        return "CLK" in pins and "D" in pins

    def is_gate(self, instance):
        pins = self.library[self.instances[instance][0]]["pins"]
        return "CLK" in pins and "D" not in pins

    def source(self, net, through_gates=False):
        """Port or cell behind a net, through buffers and inverters (any cell with one signal input), and
        through clock gates when asked: ("port", name), ("cell", instance) or None."""
        for _ in range(64):
            if net is None:
                return None
            if net in self.inputs:
                return ("port", net)
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            inputs = self.pins(instance, "INPUT")
            if len(inputs) == 1:
                net = self.net(instance, inputs[0])
            elif through_gates and self.is_gate(instance):
                net = self.net(instance, "CLK")
            else:
                return ("cell", instance)
        return None

    def reached(self, net):
        """Pins and output ports that a net reaches through buffers and inverters, scan inputs left out."""
        pins = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                pins.append(("port", net))
            for instance, pin in self.loads.get(net, []):
                if pin == "SI":
                    continue
                if len(self.pins(instance, "INPUT")) == 1:
                    pending.extend(self.net(instance, output) for output in self.pins(instance, "OUTPUT"))
                else:
                    pins.append((instance, pin))
        return pins

    def clock_port(self, instance):
        """Input port that reaches a CLK pin through clock gates, buffers and inverters, or None."""
        source = self.source(self.net(instance, "CLK"), through_gates=True)
        return source[1] if source and source[0] == "port" else None

    def first_stage(self, instance):
        """A synchronizer's first stage samples, through buffers and inverters only, a flop on another clock or
        a port that also reaches a flop on another clock (the reset ports), and its output goes only to the D
        of one flop on its own clock."""
        clock = self.clock_port(instance)
        source = self.source(self.net(instance, "D"))
        if source is None:
            return False
        kind, name = source
        if kind == "port":
            foreign = any(load != "port" and pin == "D" and self.is_flop(load) and self.clock_port(load) != clock
                          for load, pin in self.reached(name))
        else:
            foreign = self.is_flop(name) and self.clock_port(name) != clock
        if not foreign:
            return False
        loads = [pin for output in self.pins(instance, "OUTPUT") for pin in self.reached(self.net(instance, output))]
        if len(loads) != 1:
            return False
        load, pin = loads[0]
        return load != "port" and pin == "D" and self.is_flop(load) and self.clock_port(load) == clock

    def synchronizer_stages(self, flops):
        """Those of the flops that are a synchronizer's first stage or the stage after one."""
        first = {name for name in flops if self.first_stage(name)}
        second = set()
        for name in flops:
            source = self.source(self.net(name, "D"))
            if source and source[0] == "cell" and source[1] in first:
                second.add(name)
        return first | second


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_distance(point, box):
    """Manhattan distance from a point to the nearest point of a box."""
    x, y = point
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def outline(component, library):
    x, y = component["centre"]
    width, height = library[component["master"]]["size"]
    return (x - width / 2, y - height / 2, x + width / 2, y + height / 2)


def summary(faults):
    if len(faults) == 1:
        return faults[0]
    return f"{len(faults)} faults: " + "; ".join(faults[:4]) if faults else ""


def judge(args):
    spares = spare_settings(args.settings)
    library = masters(args.platform)
    layout = read_placement(args.layout, library)
    netlist = Connections(args.netlist, args.top, library)
    mix, (tie_kind, tie_master), limit = spares["mix"], spares["tie"], spares["reach"]
    wanted = {kind: entry for kind, entry in mix.items()}
    wanted[tie_kind] = (tie_master, 1)

    # Groups by name
    groups = defaultdict(dict)
    faults = []
    for name, component in layout.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in wanted:
            faults.append(f"{name} is named outside the scheme spare_<column>_<row>_<kind><index>")
            continue
        groups[f"spare_{match.group(1)}_{match.group(2)}"][name] = match.group(3)
    for name, (master, _) in netlist.instances.items():
        if name.startswith("spare_") and name not in layout:
            faults.append(f"{name} is in {args.netlist} but not in {args.layout}")
    if not groups:
        return [("spare groups", False, f"{args.layout} holds no spare cells")]

    # Mix, tie and open outputs, group by group
    for group, members in sorted(groups.items()):
        counts = Counter(members.values())
        for kind, (master, count) in wanted.items():
            if counts[kind] != count:
                faults.append(f"{group} holds {counts[kind]} {kind} of {count}")
        ties = [name for name, kind in members.items() if kind == tie_kind]
        tie_net = None
        if len(ties) == 1 and ties[0] in netlist.instances:
            outputs = [pin for pin, record in library[layout[ties[0]]["master"]]["pins"].items()
                       if record["direction"] == "OUTPUT"]
            tie_net = netlist.net(ties[0], outputs[0]) if outputs else None
            if tie_net is None:
                faults.append(f"{ties[0]} drives no net")
        for name, kind in sorted(members.items()):
            component = layout[name]
            if component["master"] != wanted[kind][0]:
                faults.append(f"{name} is a {component['master']}, not a {wanted[kind][0]}")
            if component["centre"] is None:
                faults.append(f"{name} is not placed")
            if name not in netlist.instances:
                faults.append(f"{name} is in {args.layout} but not in {args.netlist}")
                continue
            master, pins = netlist.instances[name]
            if master != component["master"]:
                faults.append(f"{name} is a {master} in {args.netlist} and a {component['master']} in {args.layout}")
            if kind == tie_kind:
                continue
            records = library[master]["pins"]
            if kind == "flop":
                tied = ["D"]
            else:
                tied = [pin for pin, record in records.items()
                        if record["direction"] == "INPUT" and record["use"] == "SIGNAL"]
            for pin in tied:
                if tie_net is None or pins.get(pin) != tie_net:
                    faults.append(f"{name} {pin} is on {pins.get(pin, 'no net')}, not on its group's tie")
            if kind != "flop":
                for pin, record in records.items():
                    net = pins.get(pin)
                    if record["direction"] == "OUTPUT" and net and (netlist.loads.get(net) or net in netlist.outputs):
                        faults.append(f"{name} {pin} drives {net}, which an unused spare leaves open")
        if tie_net is not None:
            outside = [f"{name} {pin}" for name, pin in netlist.loads.get(tie_net, []) if name not in members]
            if tie_net in netlist.outputs:
                outside.append(f"port {tie_net}")
            if outside:
                faults.append(f"the tie of {group} also holds {len(outside)} pin{'s' if len(outside) > 1 else ''} "
                              f"outside the group, such as {outside[0]}")
    cells_per_group = sum(count for _, count in wanted.values())
    results = [("spare groups", not faults, summary(faults) or
                f"{len(groups)} groups of {cells_per_group - 1} cells and a tie, each of its mix and masters, "
                f"every gate input and flop D on the group's own tie, gate outputs open, in {args.layout} "
                f"and {args.netlist}")]

    # Clocks. The flow picks a group's clock from its grid point and the APB register file as global placement
    # left them, which the layout no longer holds. So a group is judged by its own cells as they stand: an
    # apb_pclk group must have a cell within spare_apb_distance of one of the register file's own apb_pclk flops,
    # and a clk group a cell beyond it. Only a group that straddles the line could read either way. The flops
    # are found as the flow finds them, so that synchronizer stages do not count.
    register_flops = sorted(name for name in netlist.instances if fnmatch.fnmatchcase(name, spares["apb_cells"])
                            and netlist.is_flop(name) and netlist.clock_port(name) == "apb_pclk")
    stages = netlist.synchronizer_stages(register_flops)
    unplaced = [name for name in register_flops if name not in layout or layout[name]["centre"] is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} flops of {spares['apb_cells']} are not placed in {args.layout}, "
                         f"such as {unplaced[0]}")
    apb_cells = [layout[name]["centre"] for name in register_flops if name not in stages]
    stage_cells = [(layout[name]["centre"], name) for name in sorted(stages)]
    if not apb_cells:
        raise CheckError(f"no flop of {spares['apb_cells']} on apb_pclk outside a synchronizer in {args.netlist}")
    limit_apb = spares["apb_distance"]
    clock_faults = []
    group_clock = {}
    apb_span = {}
    stage_reach = {}
    for group, members in sorted(groups.items()):
        flops = sorted(name for name, kind in members.items() if kind == "flop" and name in netlist.instances)
        ports = {name: netlist.clock_port(name) for name in flops}
        for name, port in ports.items():
            if port not in spares["clocks"]:
                clock_faults.append(f"{name} CLK reaches {port or 'no clock port'}")
        if len(set(ports.values())) > 1:
            clock_faults.append(f"{group} flops on {' and '.join(sorted(map(str, set(ports.values()))))}")
        if len(set(ports.values())) == 1:
            group_clock[group] = next(iter(ports.values()))
        placed = [layout[name]["centre"] for name in members if layout[name]["centre"] is not None]
        if placed:
            reach = [min(manhattan(point, cell) for cell in apb_cells) for point in placed]
            apb_span[group] = (min(reach), max(reach))
            if stage_cells:
                stage_reach[group] = min((manhattan(point, cell), name) for point in placed for cell, name in stage_cells)
    apb_groups = sorted(g for g, clock in group_clock.items() if clock == "apb_pclk")
    if not apb_groups:
        clock_faults.append("no group is on apb_pclk")
    for group, clock in sorted(group_clock.items()):
        if group not in apb_span:
            continue
        nearest, farthest = apb_span[group]
        if clock == "apb_pclk" and nearest > limit_apb:
            fault = f"{group} is on apb_pclk with its nearest cell {nearest:.1f} um from the APB register file's flops"
            if group in stage_reach and stage_reach[group][0] <= limit_apb:
                fault += (f", and only {stage_reach[group][0]:.1f} um from the synchronizer stage "
                          f"{stage_reach[group][1]}")
            clock_faults.append(fault)
        if clock != "apb_pclk" and farthest <= limit_apb:
            clock_faults.append(f"{group} is on {clock} with every cell within {farthest:.1f} um of the APB register "
                                f"file's flops")
    flops_by_clock = Counter(netlist.clock_port(name) for members in groups.values() for name, kind in members.items()
                             if kind == "flop" and name in netlist.instances)
    margins = [abs(span[0] - limit_apb) if group_clock.get(g) == "apb_pclk" else abs(span[1] - limit_apb)
               for g, span in apb_span.items() if g in group_clock]
    results.append(("spare clocks", not clock_faults, summary(clock_faults) or
                    f"{len(apb_groups)} groups on apb_pclk, each with a cell within {limit_apb:g} um of one of "
                    f"{len(apb_cells)} flops of {spares['apb_cells']} on apb_pclk ({len(stages)} synchronizer stages "
                    f"not counted), the other {len(group_clock) - len(apb_groups)} on clk with a cell beyond it "
                    f"(closest to the line by {min(margins):.1f} um); both flops of every group on one clock"))

    # Reach: every placed logic cell within spare_reach of some group's bounding box
    boxes = {}
    for group, members in groups.items():
        outlines = [outline(layout[name], library) for name in members if layout[name]["centre"] is not None]
        if outlines:
            boxes[group] = (min(b[0] for b in outlines), min(b[1] for b in outlines),
                            max(b[2] for b in outlines), max(b[3] for b in outlines))
    logic = {}
    unplaced = []
    for name, component in layout.items():
        record = library[component["master"]]
        if name.startswith("spare_") or is_macro(record) or is_physical(record) or record["class"] in TIE_CLASSES:
            continue
        if component["centre"] is None:
            unplaced.append(name)
        else:
            logic[name] = component["centre"]
    worst = (-1.0, None, None)
    beyond = 0
    box_list = sorted(boxes.items())
    for name, centre in logic.items():
        distance, group = min((box_distance(centre, box), group) for group, box in box_list)
        if distance > limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, group)
    distance, name, group = worst
    reach_faults = []
    if unplaced:
        reach_faults.append(f"{len(unplaced)} logic cells unplaced, such as {unplaced[0]}")
    if beyond:
        reach_faults.append(f"{beyond} of {len(logic)} logic cells lie beyond {limit:g} um of every group")
    if not reach_faults:
        reach_faults.append(f"{len(logic)} logic cells")
    results.append(("spare reach", beyond == 0 and not unplaced,
                    f"{', '.join(reach_faults)}; the farthest is {name}, {distance:.1f} um from the box of {group} "
                    f"(limit {limit:g} um, Manhattan, cell centre to the group's bounding box)"))

    # Summary
    kinds = Counter(kind for members in groups.values() for kind in members.values())
    spare_area = sum(area(library[layout[name]["master"]]) for members in groups.values() for name in members)
    cell_area = sum(area(library[c["master"]]) for c in layout.values()
                    if not is_macro(library[c["master"]]) and not is_physical(library[c["master"]]))
    print(f"spare groups: {len(groups)}, {len(apb_groups)} on apb_pclk")
    print(f"synchronizer stages of {spares['apb_cells']} not counted: {', '.join(sorted(stages)) or 'none'}")
    print("spare cells by kind: " + ", ".join(f"{kind} {kinds[kind]}" for kind in wanted))
    print("spare flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in
                                              sorted(flops_by_clock.items(), key=str)))
    print(f"spare area: {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 "
          f"of standard cells")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tekoa_lb")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        results = judge(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spares: could not be judged: {error}")
        return 1
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return 0 if all(ok for _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
