#!/usr/bin/env python3
"""Core outline at the starting utilization, from the synthesized netlist."""
import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flowlib

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--json", required=True)
parser.add_argument("--tcl", required=True)
parser.add_argument("--frozen", help="outline JSON frozen at RTL freeze, used as it is")
args = parser.parse_args()


def write_tcl(outline):
    with open(args.tcl, "w") as tcl:
        tcl.write(f"set die_area {{{' '.join(map(str, outline['die']))}}}\n")
        tcl.write(f"set core_area {{{' '.join(map(str, outline['core']))}}}\n")


if args.frozen:
    outline = json.load(open(args.frozen))
    json.dump(outline, open(args.json, "w"), indent=2)
    write_tcl(outline)
    print(f"outline: frozen, core {outline['core']}")
    sys.exit(0)

settings = flowlib.read_settings(args.settings)
masters = flowlib.read_lef_sizes(flowlib.lef_files(os.environ["PLATFORM_DIR"]))
counts = flowlib.flat_masters(args.netlist, settings["design"])

# Flops are counted at the size of their scan twins, since the swap follows the floorplan.
swap = dict(zip(settings["scan_swap"][0::2], settings["scan_swap"][1::2]))

cell_area = 0.0
macro_area = 0.0
cells = 0
missing = []
for master, count in counts.items():
    base = master.split("_ASAP7")[0]
    if base in swap:
        master = master.replace(base, swap[base], 1)
    if master not in masters:
        missing.append(master)
        continue
    width, height = masters[master]["size"]
    if masters[master]["class"].startswith("BLOCK"):
        macro_area += count * width * height
    else:
        cell_area += count * width * height
        cells += count
if missing:
    sys.exit(f"outline: no LEF size for {', '.join(sorted(missing))}")

# Taps: the checkerboard puts one in each row every two tap distances, and end caps
# take about one more a row.
tap_width, _ = masters[settings["tap_master"]]["size"]
utilization = settings["start_utilization"]
aspect = settings["aspect_ratio"]
tap_area = 0.0
for _ in range(5):
    core_area = (cell_area + macro_area + tap_area) / utilization
    width = math.sqrt(core_area * aspect)
    height = width / aspect
    rows = height / ROW_HEIGHT
    taps = rows * (width / (2 * settings["tap_distance"]) + 1)
    tap_area = taps * tap_width * ROW_HEIGHT

# Snap to whole sites and an even number of rows.
sites = round(width / SITE_WIDTH)
rows = 2 * round(height / ROW_HEIGHT / 2)
core_width = round(sites * SITE_WIDTH, 3)
core_height = round(rows * ROW_HEIGHT, 3)
margin = settings["core_margin"]
outline = {
    "netlist_cells": cells,
    "cell_area_um2": round(cell_area, 2),
    "macro_area_um2": round(macro_area, 2),
    "tap_area_estimate_um2": round(tap_area, 2),
    "core": [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)],
    "die": [0.0, 0.0, round(2 * margin + core_width, 3), round(2 * margin + core_height, 3)],
    "rows": rows,
    "sites": sites,
    "utilization": round((cell_area + macro_area + tap_area) / (core_width * core_height), 4),
}
json.dump(outline, open(args.json, "w"), indent=2)
write_tcl(outline)
print(f"outline: core {core_width} x {core_height} um, cells {cell_area:.0f} um2, "
      f"macros {macro_area:.0f} um2, taps about {tap_area:.0f} um2, utilization {outline['utilization']:.3f}")
