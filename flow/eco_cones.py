#!/usr/bin/env python3
"""Functional ECO: the fan-in cones that the layout must take from the new netlist.

The endpoints whose function changed come from the equivalence checker's comparison of the
old and new synthesized netlists, register by register (registers keep their names), with the
new registers taken out as free inputs. To those we add the new registers. The endpoints that
read a new register are found again here from the new registers' fan-out, and the comparison
must list every one of them. Each changed endpoint's cone is walked back in the new netlist
until it meets a register, a port, a macro output, or a net that computes the same function
of the same leaves as a net of the old netlist that the layout still has (same driver cell
name and cell function). Such a net is shared, not copied, so that logic such as the
predictor's tag compare serves both the old and the new readers.

The result is a Tcl file of lists for the layout's ECO stage, and a JSON summary.
"""
import argparse
import collections
import hashlib
import json
import os
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}


def parse(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"eco_cones: {path} has assign statements, which this reader does not take")
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    connections[f"{pin}[{index}]"] = part
            elif net:
                connections[pin] = net
        cells[name.lstrip("\\").strip()] = (master, connections)
    return ports, cells


def function(master):
    match = re.match(r"(.+?)x(p?\d+)", master)
    return match.group(1) if match else master


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def kind_of(master):
    name = function(master)
    if master.startswith("fakeram"):
        return "macro"
    if name.startswith(("DFF", "SDF")):
        return "register"
    if name.startswith("ICG"):
        return "gate"
    return "logic"


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = parse(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if kind_of(master) == "register"}

    # Function of a net as a hash over cell functions, pin by pin, down to named leaves
    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, connections = self.cells[name]
            inputs = [(p, n) for p, n in connections.items() if not is_output(master, p)]
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if function(master) in TRANSPARENT:
                self.memo[top] = self.memo[connections["A"]]
            else:
                key = (function(master), pin, tuple(sorted((p, self.memo[n]) for p, n in inputs)))
                self.memo[top] = hashlib.sha1(repr(key).encode()).hexdigest()[:20]
        return self.memo[net]

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            if self.ports.get(net) != "input":
                sys.exit(f"eco_cones: net {net} has no driver and is no input port")
            return "port:" + net
        name, pin = self.driver[net]
        kind = kind_of(self.cells[name][0])
        if kind == "register":
            return "register:" + name
        if kind == "macro":
            return f"macro:{name}:{pin}"
        if kind == "gate":
            return "gate:" + name
        return None


# Boolean value of a cell output, on words of bits
def evaluate(function_name, pin, values, mask):
    def every(words):
        result = mask
        for word in words:
            result &= word
        return result

    def any_of(words):
        result = 0
        for word in words:
            result |= word
        return result

    def group(prefix):
        return [values[name] for name in sorted(values) if name.startswith(prefix)]

    if function_name == "INV":
        return ~values["A"] & mask
    if function_name in TRANSPARENT:
        return values["A"]
    match = re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)(\d)", function_name)
    if match:
        kind, words = match.group(1), list(values.values())
        if kind in ("AND", "NAND"):
            result = every(words)
        elif kind in ("OR", "NOR"):
            result = any_of(words)
        else:
            result = 0
            for word in words:
                result ^= word
        return (~result & mask) if kind in ("NAND", "NOR", "XNOR") else result
    match = re.fullmatch(r"(AOI|OAI|AO|OA)(\d+)", function_name)
    if match:
        kind, groups = match.group(1), [group(letter) for letter in "ABCD"[:len(match.group(2))]]
        if kind.startswith("AO"):
            result = any_of([every(words) for words in groups])
        else:
            result = every([any_of(words) for words in groups])
        return (~result & mask) if kind.endswith("I") else result
    if function_name == "MAJ":
        a, b, c = values["A"], values["B"], values["C"]
        return (a & b) | (a & c) | (b & c)
    return None


class Evaluator:
    """Values of the nets of one netlist for given values of its leaves."""

    def __init__(self, netlist, leaf_value, mask):
        self.netlist, self.leaf_value, self.mask, self.memo = netlist, leaf_value, mask, {}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                self.memo[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if not is_output(master, p)}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            values = {p: self.memo[n] for p, n in inputs.items()}
            if any(v is None for v in values.values()):
                self.memo[top] = None
            else:
                self.memo[top] = evaluate(function(master), pin, values, self.mask)
        return self.memo[net]


def support(netlist, net):
    leaves, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            leaves.add(leaf)
            continue
        name, _ = netlist.driver[current]
        master, connections = netlist.cells[name]
        stack.extend(n for p, n in connections.items() if not is_output(master, p))
    return leaves


# Names in the database escape the brackets of an escaped Verilog identifier; bus bits of
# ports keep theirs.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"eco_cones: cannot quote {text!r}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed database that the ECO edits")
    parser.add_argument("--compare", required=True, help="summary of the comparison's rounds, old against new")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--detail", help="the same lists as JSON, for the spare mapping")
    parser.add_argument("--cofactors", action="store_true",
                        help="write an endpoint as a choice on the new registers between old nets where it can be")
    args = parser.parse_args()

    old, new, layout = Netlist(args.old), Netlist(args.new), Netlist(args.layout)

    # Endpoints that the comparison found changed
    # The comparison ran in rounds. Each round but the last lists differences, which the next
    # one opens, and the last must pass, which proves every point that no round listed equal.
    comparison = json.load(open(args.compare))
    folder = os.path.dirname(args.compare)
    for side, path in (("old", args.old), ("new", args.new)):
        if (comparison.get(side) or {}).get("sha256") != hashlib.sha256(open(path, "rb").read()).hexdigest():
            sys.exit(f"eco_cones: the comparison was not run on {path}")
    rounds = comparison.get("rounds") or []
    if not rounds:
        sys.exit("eco_cones: the comparison has no rounds")
    points = []
    for number, entry in enumerate(rounds, 1):
        report = json.load(open(os.path.join(folder, entry["report"])))
        result = report.get("comparison") or {}
        diagnosis = report.get("diagnosis") or {}
        reasons = sorted(reason.get("code") for reason in report.get("reasons", []))
        if sorted(entry.get("opened", [])) != sorted(points):
            sys.exit(f"eco_cones: round {number} did not open exactly the points that the rounds before listed")
        if diagnosis.get("undecided") or diagnosis.get("open") or reasons:
            sys.exit(f"eco_cones: round {number} left points undecided or open ({reasons})")
        if number == len(rounds):
            if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or result.get("differences"):
                sys.exit(f"eco_cones: the last round ended with {report.get('verdict')}, not a pass")
            continue
        if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1 \
                or result.get("difference_kind") != "differs-under-names" or not result.get("differences"):
            sys.exit(f"eco_cones: round {number} ended with {report.get('verdict')} "
                     f"({result.get('difference_kind')}, {len(result.get('differences') or [])} differences)")
        for item in result["differences"]:
            if item.get("golden") != item.get("candidate") or item.get("candidate") in points:
                sys.exit(f"eco_cones: round {number} lists {item.get('golden')} against {item.get('candidate')}")
            points.append(item["candidate"])

    endpoints = {}
    for point in points:
        if point in new.ports:
            if new.ports[point] != "output":
                sys.exit(f"eco_cones: changed point {point} is an input")
            endpoints[("port", point, "")] = point
            continue
        name, _, kind = point.rpartition(":")
        if name not in new.cells:
            sys.exit(f"eco_cones: changed point {point} names no cell of the new netlist")
        master, connections = new.cells[name]
        if kind == "data" and kind_of(master) == "register":
            endpoints[("register", name, "D")] = connections["D"]
        elif kind == "input" and kind_of(master) == "gate":
            endpoints[("gate", name, "ENA")] = connections["ENA"]
        else:
            sys.exit(f"eco_cones: changed point {point} is of a kind this script does not edit")

    removed = old.registers() - new.registers()
    if removed:
        sys.exit(f"eco_cones: registers removed by the change are not handled: {sorted(removed)[:5]}")
    added = sorted(new.registers() - old.registers())
    cut = comparison.get("cut") or []
    if sorted({entry["register"] for entry in cut if entry["netlist"] == "new"}) != added \
            or any(entry["netlist"] != "new" for entry in cut):
        sys.exit("eco_cones: the comparison took out other registers than the new ones")

    # New registers, and every endpoint that reads one
    compared = set(endpoints)
    reading = set()
    for name in added:
        stack, seen = [new.cells[name][1]["QN"]], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if new.ports.get(net) == "output":
                endpoints[("port", net, "")] = net
                reading.add(("port", net, ""))
            for load, pin in new.loads.get(net, []):
                master, connections = new.cells[load]
                kind = kind_of(master)
                if kind == "register" and pin == "D":
                    endpoints[("register", load, "D")] = connections["D"]
                    reading.add(("register", load, "D"))
                elif kind == "gate" and pin == "ENA":
                    endpoints[("gate", load, "ENA")] = connections["ENA"]
                    reading.add(("gate", load, "ENA"))
                elif kind == "macro":
                    sys.exit(f"eco_cones: a new register reaches macro pin {load}/{pin}, which this script does not edit")
                elif kind == "logic":
                    stack.extend(n for p, n in connections.items() if is_output(master, p))

    for name in added:
        endpoints[("register", name, "D")] = new.cells[name][1]["D"]
    resting = {key for key in reading if not (key[0] == "register" and key[1] in added)}
    unlisted = resting - compared
    if unlisted:
        sys.exit(f"eco_cones: {len(unlisted)} endpoints read new registers but the comparison proved them "
                 f"unchanged: {sorted(unlisted)[:5]}")
    changed = len(compared - resting)

    # Old nets that the layout still has under the same driver and function
    shared = {}
    for net, (name, pin) in old.driver.items():
        master = old.cells[name][0]
        if kind_of(master) != "logic" or name not in layout.cells:
            continue
        layout_master, layout_connections = layout.cells[name]
        if function(layout_master) != function(master) or pin not in layout_connections:
            continue
        shared.setdefault(old.signature(net), (name, pin))

    # Nets that compute an old net's function in another structure. In the words of random leaf
    # values below, most leaves take one common value in two bands of bits, so that compares of
    # leaf against leaf often come true. A net whose words equal an old net's is shared only when
    # both read the same leaves, at most PROOF_LEAVES of them, and agree on every assignment.
    cone_nets = set()
    for net in endpoints.values():
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone_nets or new.leaf(current) is not None:
                continue
            cone_nets.add(current)
            name, _ = new.driver[current]
            master, connections = new.cells[name]
            stack.extend(n for p, n in connections.items() if not is_output(master, p))

    width = 3 * 1024
    mask = (1 << width) - 1
    band_one = ((1 << 1024) - 1) << 1024
    band_two = ((1 << 1024) - 1) << 2048
    generator = random.Random(1)
    background = generator.getrandbits(width)
    leaf_words = {}

    def random_leaf(leaf):
        if leaf not in leaf_words:
            draws = [generator.getrandbits(width) for _ in range(5)]
            keep = ((draws[0] | draws[1] | draws[2]) & band_one) | ((draws[0] | draws[1] | draws[2] | draws[3] | draws[4]) & band_two)
            leaf_words[leaf] = (background & keep) | (generator.getrandbits(width) & ~keep & mask)
        return leaf_words[leaf]

    def exhaustive(leaves):
        count = len(leaves)
        size = 1 << count
        words = {}
        for index, leaf in enumerate(sorted(leaves)):
            pattern = 0
            for row in range(size):
                if (row >> index) & 1:
                    pattern |= 1 << row
            words[leaf] = pattern
        return (lambda leaf: words[leaf]), (1 << size) - 1

    PROOF_LEAVES = 16
    old_values = Evaluator(old, random_leaf, mask)
    new_values = Evaluator(new, random_leaf, mask)

    # A layout cell of the same name and function can still carry another function where repair
    # rebuilt the logic around it (an inverter now fed from an inverter that repair added, say),
    # so a shared net stays shared only if the layout's net takes the old net's values.
    layout_values = Evaluator(layout, random_leaf, mask)
    dropped = 0
    for signature, (name, pin) in list(shared.items()):
        old_net = old.cells[name][1][pin]
        words = old_values.value(old_net)
        if words is None or layout_values.value(layout.cells[name][1][pin]) != words:
            del shared[signature]
            dropped += 1
    by_words = {}
    for net, (name, pin) in old.driver.items():
        if old.signature(net) not in shared or shared[old.signature(net)] != (name, pin):
            continue
        words = old_values.value(net)
        if words not in (None, 0, mask):
            by_words.setdefault(words, (name, pin, net))
    proved = {}
    for net in sorted(cone_nets):
        if new.signature(net) in shared:
            continue
        words = new_values.value(net)
        if words not in by_words:
            continue
        name, pin, old_net = by_words[words]
        leaves = support(new, net)
        if len(leaves) > PROOF_LEAVES or support(old, old_net) != leaves:
            continue
        leaf_value, full = exhaustive(leaves)
        if Evaluator(new, leaf_value, full).value(net) == Evaluator(old, leaf_value, full).value(old_net):
            proved[net] = (name, pin)

    # Cone of each endpoint in the new netlist
    copied = {}
    uses = collections.Counter()
    cones = {}

    def source(net):
        """Where a net of the new netlist comes from in the layout."""
        if net in ("1'b0", "1'b1"):
            sys.exit("eco_cones: a changed cone reads a constant net, which this script does not tie")
        leaf = new.leaf(net)
        if leaf is not None:
            kind, _, rest = leaf.partition(":")
            if kind == "port":
                return ("port", rest)
            if kind == "register":
                return ("newreg" if rest in added else "register", rest)
            if kind == "macro":
                name, pin = rest.rsplit(":", 1)
                return ("pin", name, pin)
            sys.exit(f"eco_cones: the clock gate output {rest} is read as data")
        signature = new.signature(net)
        if signature in shared:
            uses[signature] += 1
            name, pin = shared[signature]
            return ("pin", name, pin)
        if net in proved:
            uses[net] += 1
            name, pin = proved[net]
            return ("pin", name, pin)
        return ("new", net)

    # An endpoint that reads new registers may be, for each value of them, a net that the layout
    # already has or a constant. It is then built as a choice between those nets on the new
    # registers, and its cone in the new netlist is not copied. A case of at most PROOF_LEAVES
    # leaves is proved on every assignment of them; a wider one rests on the random words, and
    # the equivalence of the layout's netlist with the patched RTL decides.
    choices = {}
    unproved = []
    if args.cofactors:
        for key, net in sorted(endpoints.items()):
            registers = sorted(leaf[len("register:"):] for leaf in support(new, net)
                               if leaf.startswith("register:") and leaf[len("register:"):] in added)
            if not registers or len(registers) > 2:
                continue
            cases = {}
            wide = []
            for value in range(1 << len(registers)):
                state = {f"register:{name}": (value >> index) & 1 for index, name in enumerate(registers)}

                def fixed_leaf(leaf, state=state):
                    # a register's leaf is its QN, the complement of its state
                    return (0 if state[leaf] else mask) if leaf in state else random_leaf(leaf)

                words = Evaluator(new, fixed_leaf, mask).value(net)
                if words in (0, mask):
                    cases[value] = ["const", "1" if words == mask else "0"]
                    continue
                if words not in by_words:
                    break
                name, pin, old_net = by_words[words]
                leaves = support(new, net) - set(state)
                if support(old, old_net) != leaves:
                    break
                cases[value] = ["pin", name, pin]
                if len(leaves) > PROOF_LEAVES:
                    wide.append("/".join(filter(None, key[1:])))
                    continue
                leaf_value, full = exhaustive(leaves)

                def proof_leaf(leaf, state=state, leaf_value=leaf_value, full=full):
                    return (0 if state[leaf] else full) if leaf in state else leaf_value(leaf)

                if Evaluator(new, proof_leaf, full).value(net) != Evaluator(old, leaf_value, full).value(old_net):
                    del cases[value]
                    break
            else:
                unproved.extend(wide)
                choices[key] = {"registers": registers, "cases": [cases[value] for value in range(1 << len(registers))]}

    for key, net in sorted(endpoints.items()):
        if key in choices:
            cones["/".join(filter(None, key[1:]))] = {"net": ["choice"], "copied": 0}
            continue
        cells = []
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            origin = source(current)
            if origin[0] != "new":
                continue
            name, _ = new.driver[current]
            cells.append(name)
            master, connections = new.cells[name]
            copied[name] = (master, connections)
            stack.extend(n for p, n in connections.items() if not is_output(master, p))
        cones["/".join(filter(None, key[1:]))] = {"net": source(net), "copied": len(cells)}

    # Tcl lists for the layout's ECO stage
    def origin_words(origin):
        kind = origin[0]
        if kind == "new":
            return f"new {tcl_word('eco_' + re.sub(r'[^A-Za-z0-9_]', '_', origin[1]))}"
        if kind == "port":
            return f"port {tcl_word(origin[1])}"
        if kind in ("register", "newreg"):
            return f"{kind} {tcl_word(database_name(origin[1]))}"
        return f"pin {tcl_word(database_name(origin[1]))} {tcl_word(origin[2])}"

    lines = ["# Written by flow/eco_cones.py from the old and new synthesized netlists; do not edit.", ""]
    if choices:
        lines += ["error {eco_cones: endpoints written as choices are built from spares only (flow/eco_spares.py)}", ""]
    lines.append("# New registers: name master {pin source ...}")
    lines.append("set eco_registers {")
    for name in added:
        master, connections = new.cells[name]
        gate = new.driver.get(connections["CLK"])
        clock = gate[0] if gate else connections["CLK"]
        lines.append(f"  {{{tcl_word(database_name(name))} {master} {tcl_word(database_name(clock))} "
                     f"{{{origin_words(source(connections['D']))}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Copied cells: name master {pin {source} ...}, outputs as new nets")
    lines.append("set eco_cells {")
    for name in sorted(copied):
        master, connections = copied[name]
        pins = []
        for pin, net in sorted(connections.items()):
            origin = ("new", net) if is_output(master, pin) else source(net)
            pins.append(f"{pin} {{{origin_words(origin)}}}")
        lines.append(f"  {{{tcl_word('eco_' + name.strip(chr(92)))} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Endpoints: kind name pin {source}")
    lines.append("set eco_endpoints {")
    for key, net in sorted(endpoints.items()):
        kind, name, pin = key
        if kind == "register" and name in added:
            continue
        word = tcl_word(name if kind == "port" else database_name(name))
        lines.append(f"  {{{kind} {word} {pin or '-'} {{{origin_words(source(net))}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    if args.detail:
        detail = {
            "registers": [],
            "cells": [],
            "endpoints": [],
        }
        for name in added:
            master, connections = new.cells[name]
            gate = new.driver.get(connections["CLK"])
            key = ("register", name, "D")
            detail["registers"].append({"name": name, "master": master,
                                        "clock": gate[0] if gate else connections["CLK"],
                                        "gated": bool(gate),
                                        "D": ["choice"] if key in choices else list(source(connections["D"])),
                                        "choice": choices.get(key)})
        for name in sorted(copied):
            master, connections = copied[name]
            pins = {pin: list(("new", net) if is_output(master, pin) else source(net))
                    for pin, net in sorted(connections.items())}
            detail["cells"].append({"name": name.strip(chr(92)), "master": master, "pins": pins})
        for key, net in sorted(endpoints.items()):
            kind, name, pin = key
            if kind == "register" and name in added:
                continue
            detail["endpoints"].append({"kind": kind, "name": name, "pin": pin,
                                        "source": ["choice"] if key in choices else list(source(net)),
                                        "choice": choices.get(key)})
        json.dump(detail, open(args.detail, "w"), indent=1)

    summary = {
        "changed_points": changed,
        "points_on_new_registers": len(resting),
        "new_registers": added,
        "endpoints": sorted("/".join(filter(None, key[1:])) for key in endpoints),
        "cells_copied": len(copied),
        "cells_copied_by_function": dict(collections.Counter(function(m) for m, _ in copied.values()).most_common()),
        "nets_shared": len(uses),
        "nets_shared_by_function": sum(1 for key in uses if key in proved),
        "layout_nets_dropped_as_rebuilt": dropped,
        "endpoints_as_choices": sorted("/".join(filter(None, key[1:])) for key in choices),
        "choice_cases_on_random_words": sorted(set(unproved)),
        "cones": cones,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco_cones: {changed} changed points and {len(resting)} on new registers from the comparison, "
          f"{len(added)} new registers, "
          f"{len(endpoints)} endpoints in all; {len(copied)} cells copied, {len(uses)} nets of the layout shared "
          f"({sum(1 for key in uses if key in proved)} of them proved equal by function)")


if __name__ == "__main__":
    main()
