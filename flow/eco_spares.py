#!/usr/bin/env python3
"""Metal-only ECO: the changed cones of flow/eco_cones.py, built from the layout's spare cells.

  eco_spares.py cone --detail D.json --liberty 'GLOB ..' --verilog cone.v --names names.json
      writes the copied cells as one module of plain assigns, its inputs the layout's nets and
      the new registers' outputs, its outputs the new sources of the endpoints and registers.
      Synthesis maps it onto the spare kinds alone.
  eco_spares.py map --detail D.json --names names.json --mapped mapped.v --layout 6_final.v
      --def 6_final.def --tcl spares.tcl --record spares.json
      gives each mapped cell and each new register the nearest free spare of its kind, and
      writes the edit for the router stage.
"""
import argparse
import collections
import glob
import gzip
import json
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_cones import is_output, parse, database_name, tcl_word  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")


def liberty_functions(patterns, wanted):
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = None
            pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell in wanted and pin:
                        functions.setdefault(cell, {})[pin] = match.group(1)
    missing = sorted(set(wanted) - set(functions))
    if missing:
        sys.exit(f"eco_spares: no Liberty function for {missing}")
    return functions


def verilog_expression(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")

    def pin_word(match):
        word = match.group(0)
        if word in ("0", "1"):
            return "1'b" + word
        if word not in pins:
            sys.exit(f"eco_spares: function {function!r} names pin {word}, which the cell does not connect")
        return pins[word]

    return re.sub(r"\b\w+\b", pin_word, text)


def origin_key(origin):
    return "|".join(origin)


def sink_key(name, pin, origin):
    """The cone output for an endpoint or register input: its new net, or its own choice"""
    return f"choice|{name}|{pin}" if origin[0] == "choice" else origin_key(origin)


def cone(args):
    detail = json.load(open(args.detail))
    wanted = {cell["master"] for cell in detail["cells"]}
    functions = liberty_functions(args.liberty.split(), wanted)

    inputs, outputs, lines = {}, {}, []

    def signal(origin):
        if origin[0] == "const":
            return "1'b" + origin[1]
        if origin[0] == "new":
            return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", origin[1])
        key = origin_key(origin)
        if key not in inputs:
            inputs[key] = f"in_{len(inputs)}"
        return inputs[key]

    for cell in detail["cells"]:
        pins = {pin: signal(origin) for pin, origin in cell["pins"].items()}
        for pin, origin in cell["pins"].items():
            if not is_output(cell["master"], pin):
                continue
            function = functions[cell["master"]].get(pin)
            if function is None:
                sys.exit(f"eco_spares: {cell['master']} has no function on {pin}")
            lines.append(f"  assign {pins[pin]} = {verilog_expression(function, pins)};")

    # Endpoints and register inputs that a copied cell or a choice drives leave the module. A
    # choice picks, by the new registers' states (the complement of their QN), one old net or
    # a constant.
    sinks = [(entry["name"], entry["pin"], entry["source"], entry.get("choice")) for entry in detail["endpoints"]]
    sinks += [(entry["name"], "D", entry["D"], entry.get("choice")) for entry in detail["registers"]]
    for name, pin, origin, choice in sinks:
        if origin[0] not in ("new", "choice"):
            continue
        key = sink_key(name, pin, origin)
        if key in outputs:
            continue
        outputs[key] = f"out_{len(outputs)}"
        if origin[0] == "new":
            lines.append(f"  assign {outputs[key]} = {signal(origin)};")
            continue
        outputs_qn = [signal(["newreg", register]) for register in choice["registers"]]
        terms = []
        for value, case in enumerate(choice["cases"]):
            if case == ["const", "0"]:
                continue
            match = [f"~{qn}" if (value >> index) & 1 else qn for index, qn in enumerate(outputs_qn)]
            if case[0] != "const":
                match.append(signal(case))
            terms.append("(" + " & ".join(match) + ")")
        lines.append(f"  assign {outputs[key]} = {' | '.join(terms) if terms else chr(49) + chr(39) + 'b0'};")

    wires = sorted({line.split()[1] for line in lines} - set(outputs.values()))
    text = ["// Written by flow/eco_spares.py from the changed cones; do not edit.",
            f"module eco_spare_cone ({', '.join(list(inputs.values()) + list(outputs.values()))});"]
    text += [f"  input {name};" for name in inputs.values()]
    text += [f"  output {name};" for name in outputs.values()]
    text += [f"  wire {name};" for name in wires]
    text += lines + ["endmodule"]
    open(args.verilog, "w").write("\n".join(text) + "\n")
    json.dump({"inputs": inputs, "outputs": outputs}, open(args.names, "w"), indent=1)
    print(f"eco_spares: {len(detail['cells'])} copied cells in a cone of {len(inputs)} inputs and {len(outputs)} outputs")


def read_mapped(path):
    """Cells of the mapped cone, and the assigns that join a net straight to another"""
    text = open(path).read()
    joins = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        joins[left.lstrip("\\")] = right.lstrip("\\")
    stripped = re.sub(r"^\s*assign\s.*$", "", text, flags=re.M)
    scratch = path + ".cells.v"
    open(scratch, "w").write(stripped)
    _, cells = parse(scratch)
    return cells, joins


def def_places(path):
    places, pins = {}, {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
                continue
            if section and words[0] == "-":
                current = words[1].replace("\\", "")
            if section and current:
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    (places if section == "COMPONENTS" else pins)[current] = (int(match.group(1)), int(match.group(2)))
    return places, pins


def clock_root(layout, net):
    """The port at the root of a clock net, through the tree's buffers and inverters"""
    for _ in range(64):
        driver = layout.driver.get(net)
        if driver is None:
            return net
        master, connections = layout.cells[driver[0]]
        if not re.match(r"(BUF|CKINV|INV|HB)", master):
            return None
        net = connections["A"]
    return None


def map_cells(args):
    from eco_cones import Netlist

    detail = json.load(open(args.detail))
    names = json.load(open(args.names))
    mapped, joins = read_mapped(args.mapped)
    layout = Netlist(args.layout)
    places, port_places = def_places(args.def_file)

    # Free spares: every input still on its group's tie net, every output open
    free = collections.defaultdict(list)
    groups = {}
    for name, (master, connections) in layout.cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        column, row, kind, _ = match.groups()
        group = f"spare_{column}_{row}"
        groups.setdefault(group, collections.Counter())[kind] += 1
        if kind == "tie":
            continue
        low = f"{group}_low"
        inputs = {pin: net for pin, net in connections.items() if not is_output(master, pin)}
        if kind == "flop":
            busy = inputs.get("D") != low
            clock = clock_root(layout, inputs["CLK"])
        else:
            busy = any(net != low for net in inputs.values()) or any(
                is_output(master, pin) and layout.loads.get(net) for pin, net in connections.items())
            clock = None
        if not busy:
            free[(master, clock)].append(name)

    # Where the layout's own ends of each net lie
    def origin_place(origin):
        kind = origin[0]
        if kind == "port":
            return port_places[origin[1]]
        if kind in ("register", "pin"):
            return places[origin[1]]
        return None

    inverse_inputs = {name: key.split("|") for key, name in names["inputs"].items()}

    # Mapped cells: their nets, by the cone's port names where they leave or enter it
    def resolve(net):
        seen = set()
        while net in joins and net not in seen:
            seen.add(net)
            net = joins[net]
        return net

    cells = {}
    for name, (master, connections) in sorted(mapped.items()):
        cells[name] = (master, {pin: resolve(net) for pin, net in connections.items()})
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    # Fixed ends of each cone net: inputs where they come from, outputs where they go
    fixed = collections.defaultdict(list)
    for port, origin in inverse_inputs.items():
        place = origin_place(origin)
        if place:
            fixed[port].append(place)
    endpoint_of = collections.defaultdict(list)
    for entry in detail["endpoints"]:
        endpoint_of[sink_key(entry["name"], entry["pin"], entry["source"])].append(entry)
    for key, port in names["outputs"].items():
        for entry in endpoint_of.get(key, []):
            if entry["kind"] == "port":
                driver = layout.driver.get(entry["name"])
                fixed[port].append(places[driver[0]] if driver else port_places[entry["name"]])
            else:
                fixed[port].append(places[entry["name"]])

    # New registers: the cone's inputs and outputs that stand for them
    register_nets = {}
    for entry in detail["registers"]:
        reading = names["inputs"].get(origin_key(["newreg", entry["name"]]))
        writing = names["outputs"].get(sink_key(entry["name"], "D", entry["D"])) if entry["D"][0] in ("new", "choice") else None
        register_nets[entry["name"]] = (reading, writing)

    movable = dict(cells)
    for entry in detail["registers"]:
        if entry["gated"]:
            sys.exit(f"eco_spares: new register {entry['name']} is behind a clock gate, which no spare flop is")
        movable["reg:" + entry["name"]] = ("flop", entry)

    def cell_nets(name):
        if name.startswith("reg:"):
            reading, writing = register_nets[name[4:]]
            return [net for net in (reading, writing) if net]
        return list(movable[name][1].values())

    members = collections.defaultdict(list)
    for name in movable:
        for net in cell_nets(name):
            members[net].append(name)

    def candidates(name):
        if name.startswith("reg:"):
            entry = movable[name][1]
            masters = [key for key in free if key[1] == entry["clock"] and SPARE.match(free[key][0]).group(3) == "flop"]
            return [spare for key in masters for spare in free[key]]
        return list(free.get((movable[name][0], None), []))

    position = {}

    # A new register's output holds still for long stretches and starts a whole cycle, so its
    # wires may run far. The layout's own nets and the cone's nets carry paths that were timed
    # before the change, and weigh more.
    register_outputs = {reading for reading, _ in register_nets.values() if reading}

    def weight(net):
        return 1 if net in register_outputs else 4

    def cost(name, place):
        total = 0
        for net in cell_nets(name):
            ends = list(fixed.get(net, []))
            ends += [position[other] for other in members[net] if other != name and other in position]
            total += weight(net) * sum(abs(place[0] - x) + abs(place[1] - y) for x, y in ends)
        return total

    # Greedy in order of fixed ends, then passes that move each cell to its best free spare
    taken = {}
    order = sorted(movable, key=lambda name: -sum(len(fixed.get(net, [])) for net in cell_nets(name)))
    for name in order:
        options = [spare for spare in candidates(name) if spare not in taken.values()]
        if not options:
            sys.exit(f"eco_spares: no free spare left for {name} ({movable[name][0]})")
        best = min(options, key=lambda spare: (cost(name, places[spare]), spare))
        taken[name] = best
        position[name] = places[best]
    for _ in range(8):
        changed = False
        for name in order:
            options = [spare for spare in candidates(name) if spare not in taken.values() or taken[name] == spare]
            best = min(options, key=lambda spare: (cost(name, places[spare]), spare))
            if best != taken[name]:
                taken[name] = best
                position[name] = places[best]
                changed = True
        if not changed:
            break

    # A net that runs far from a weak driver (a spare flop or x1 gate, or a small cell of the
    # layout) takes a free spare buffer near its driver, which drives the far loads.
    def net_ends(net):
        driver, loads = None, []
        for name, (master, connections) in cells.items():
            for pin, other in connections.items():
                if other == net:
                    if is_output(master, pin):
                        driver = position[name]
                    else:
                        loads.append(position[name])
        if net in inverse_inputs:
            origin = inverse_inputs[net]
            driver = places[taken["reg:" + origin[1]]] if origin[0] == "newreg" else origin_place(origin)
        else:
            loads += fixed.get(net, [])
        for register, (_, writing) in register_nets.items():
            if writing == net:
                loads.append(position["reg:" + register])
        return driver, loads

    alias = {}
    buffers = []
    nets = sorted({net for _, connections in cells.values() for net in connections.values()}
                  | {reading for reading, _ in register_nets.values() if reading})
    buffer_master = next((key for key in free if key[1] is None and key[0].startswith("BUF")), None)
    for net in nets:
        driver, loads = net_ends(net)
        if driver is None or not loads:
            continue
        if max(abs(driver[0] - x) + abs(driver[1] - y) for x, y in loads) <= args.buffer_span * 1000:
            continue
        options = [spare for spare in free.get(buffer_master, []) if spare not in taken.values()]
        if not options:
            sys.exit(f"eco_spares: no free spare buffer left for net {net}")
        spare = min(options, key=lambda spare: (abs(places[spare][0] - driver[0]) + abs(places[spare][1] - driver[1]), spare))
        name = f"buffer_{len(buffers)}"
        far = f"{net}_far"
        for cell, (master, connections) in list(cells.items()):
            for pin, other in connections.items():
                if other == net and not is_output(master, pin):
                    connections[pin] = far
        alias[net] = far
        cells[name] = (buffer_master[0], {"A": net, "Y": far})
        taken[name] = spare
        position[name] = places[spare]
        buffers.append((net, spare))

    # The edit: sources as the router stage names them
    def cone_source(net):
        if net in inverse_inputs:
            origin = inverse_inputs[net]
            if origin[0] == "newreg":
                return ["pin", taken["reg:" + origin[1]], "QN"]
            return origin
        if net in ("1'b0", "1'b1"):
            sys.exit("eco_spares: the mapped cone holds a constant, which the spare ties would have to drive")
        return ["new", "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net)]

    def words(origin):
        origin = list(origin)
        if origin[0] in ("register", "pin", "newreg"):
            origin[1] = database_name(origin[1])
        return " ".join(tcl_word(word) for word in origin)

    lines = ["# Written by flow/eco_spares.py from the mapped cone; do not edit.", ""]
    lines.append("# Spare gates taken into use: spare {pin {source} ..}, outputs as new nets")
    lines.append("set eco_spare_cells {")
    record_cells = []
    for name in sorted(cells):
        master, connections = cells[name]
        spare = taken[name]
        pins = " ".join(f"{pin} {{{words(cone_source(net))}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{tcl_word(spare)} {{{pins}}}}}")
        record_cells.append({"spare": spare, "master": master, "cone_cell": name,
                             "group": spare.rsplit("_", 1)[0], "place_um": [v / 1000 for v in places[spare]]})
    lines.append("}")
    lines.append("")
    lines.append("# Spare flops for the new registers: spare register {D source}")
    lines.append("set eco_spare_registers {")
    record_registers = []
    for entry in detail["registers"]:
        spare = taken["reg:" + entry["name"]]
        writing = register_nets[entry["name"]][1]
        source = cone_source(alias.get(writing, writing)) if writing else entry["D"]
        if source[0] == "newreg":
            source = ["pin", taken["reg:" + source[1]], "QN"]
        lines.append(f"  {{{tcl_word(spare)} {tcl_word(database_name(entry['name']))} {{{words(source)}}}}}")
        record_registers.append({"spare": spare, "register": entry["name"], "clock": entry["clock"],
                                 "group": spare.rsplit("_", 1)[0], "place_um": [v / 1000 for v in places[spare]]})
    lines.append("}")
    lines.append("")
    lines.append("# Endpoints: kind name pin {source}")
    lines.append("set eco_spare_endpoints {")
    for entry in detail["endpoints"]:
        origin = entry["source"]
        if origin[0] in ("new", "choice"):
            output = names["outputs"][sink_key(entry["name"], entry["pin"], origin)]
            source = cone_source(alias.get(output, output))
        elif origin[0] == "newreg":
            source = ["pin", taken["reg:" + origin[1]], "QN"]
        else:
            source = origin
        name = entry["name"] if entry["kind"] == "port" else database_name(entry["name"])
        lines.append(f"  {{{entry['kind']} {tcl_word(name)} {entry['pin'] or '-'} {{{words(source)}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    used = collections.Counter(SPARE.match(spare).group(3) for spare in taken.values())
    stock = collections.Counter()
    for key, spares in free.items():
        for spare in spares:
            if spare not in taken.values():
                stock[SPARE.match(spare).group(3) + (f" {key[1]}" if key[1] else "")] += 1
    record = {"buffered_nets": [{"net": net, "spare": spare} for net, spare in buffers], "cells": record_cells, "registers": record_registers, "used_by_kind": dict(sorted(used.items())),
              "free_before": sum(len(spares) for spares in free.values()), "stock_left": dict(sorted(stock.items())),
              "groups": len(groups)}
    json.dump(record, open(args.record, "w"), indent=1)
    open(args.register_names, "w").write("".join(f"{entry['spare']} {entry['register']}\n" for entry in record_registers))
    print(f"eco_spares: {len(cells)} gates and {len(detail['registers'])} flops mapped onto spares "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(used.items()))})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cone")
    first.add_argument("--detail", required=True)
    first.add_argument("--liberty", required=True)
    first.add_argument("--verilog", required=True)
    first.add_argument("--names", required=True)
    second = commands.add_parser("map")
    second.add_argument("--detail", required=True)
    second.add_argument("--names", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--layout", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--tcl", required=True)
    second.add_argument("--record", required=True)
    second.add_argument("--register-names", required=True, help="lines of spare flop and register name")
    second.add_argument("--buffer-span", type=float, default=60.0,
                        help="a net whose loads lie further than this (um) from its driver gets a spare buffer")
    args = parser.parse_args()
    (cone if args.command == "cone" else map_cells)(args)


if __name__ == "__main__":
    main()
