#!/usr/bin/env python3
"""Spare cells of an ECO's layout: those taken into use, the stock left in each group, and for
each cell that the change touches the distance to the nearest free spare flop of each clock.

Usage: spare_report.py --netlist ECO.v --def ECO.def --nets eco_nets.txt --out REPORT.txt
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_cones import Netlist, is_output  # noqa: E402
from eco_spares import SPARE, clock_root, def_places  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the ECO routed again")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-list", help="file for the names of the spares taken into use")
    args = parser.parse_args()

    layout = Netlist(args.netlist)
    places, _ = def_places(args.def_file)
    spares = {name: SPARE.match(name) for name in layout.cells if SPARE.match(name)}
    if not spares:
        sys.exit("spare_report: the netlist holds no spare cell")

    used, free, stock = [], collections.defaultdict(list), collections.defaultdict(collections.Counter)
    for name, match in sorted(spares.items()):
        column, row, kind, _ = match.groups()
        if kind == "tie":
            continue
        group = f"spare_{column}_{row}"
        master, connections = layout.cells[name]
        low = f"{group}_low"
        inputs = [net for pin, net in connections.items() if not is_output(master, pin) and pin not in ("CLK", "SE", "SI")]
        outputs = [net for pin, net in connections.items() if is_output(master, pin)]
        clock = clock_root(layout, connections["CLK"]) if kind == "flop" else None
        if kind == "flop":
            taken = connections.get("D") != low
        else:
            taken = any(net != low for net in inputs) or any(layout.loads.get(net) for net in outputs)
        if taken:
            used.append((name, master, clock))
        else:
            stock[group][kind + (f" {clock}" if clock else "")] += 1
            if kind == "flop":
                free[clock].append(name)
        if name not in places:
            sys.exit(f"spare_report: {name} is not placed in {args.def_file}")

    touched_nets = open(args.nets).read().split()
    touched_cells = set()
    for net in touched_nets:
        for cell, _ in layout.loads.get(net, []):
            touched_cells.add(cell)
        if net in layout.driver:
            touched_cells.add(layout.driver[net][0])
    touched_cells = sorted(cell for cell in touched_cells if not cell.startswith("spare_"))

    lines = [f"# Spare cells of {args.def_file}", "", f"spares taken into use: {len(used)}"]
    for kind, count in sorted(collections.Counter(SPARE.match(name).group(3) + (f" {clock}" if clock else "")
                                                  for name, _, clock in used).items()):
        lines.append(f"  {kind:14s} {count}")
    lines += ["", "taken: spare master clock"]
    lines += [f"  {name} {master} {clock or '-'}" for name, master, clock in used]
    left = collections.Counter()
    for counts in stock.values():
        left.update(counts)
    lines += ["", f"stock left: {sum(left.values())} cells"]
    lines += [f"  {kind:14s} {count}" for kind, count in sorted(left.items())]
    lines += ["", "stock left by group"]
    for group in sorted(stock, key=lambda text: tuple(int(value) for value in text.split("_")[1:])):
        lines.append(f"  {group:12s} " + ", ".join(f"{kind} {count}" for kind, count in sorted(stock[group].items())))
    lines += ["", "cells that the change touches: nearest free spare flop of each clock (um)"]
    for cell in touched_cells:
        if cell not in places:
            continue
        x, y = places[cell]
        words = []
        for clock in sorted(free):
            nearest = min(free[clock], key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))
            distance = (abs(places[nearest][0] - x) + abs(places[nearest][1] - y)) / 1000
            words.append(f"{clock} {nearest} {distance:.1f}")
        lines.append(f"  {cell}: " + "; ".join(words))
    open(args.out, "w").write("\n".join(lines) + "\n")
    if args.used_list:
        open(args.used_list, "w").write("".join(f"{name}\n" for name, _, _ in used))
    print(f"spare report: {len(used)} spares taken, {sum(left.values())} left; {args.out}")


if __name__ == "__main__":
    main()
