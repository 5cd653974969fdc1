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

# The 1.6:1 rectangle is the die, which the top places, so the core is the die less its
# margin on each side. Taps: the checkerboard puts one in each row every two tap
# distances, and end caps take about one more a row.
tap_width, _ = masters[settings["tap_master"]]["size"]
utilization = settings["start_utilization"]
aspect = settings["aspect_ratio"]
margin = settings["core_margin"]
tap_area = 0.0
for _ in range(5):
    core_area = (cell_area + macro_area + tap_area) / utilization
    # (aspect * die_height - 2 margin) (die_height - 2 margin) = core_area
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - core_area
    die_height = (-b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
    height = die_height - 2 * margin
    width = aspect * die_height - 2 * margin
    rows = height / ROW_HEIGHT
    taps = rows * (width / (2 * settings["tap_distance"]) + 1)
    tap_area = taps * tap_width * ROW_HEIGHT

# Snap to an even number of rows, then to the whole sites that keep the die closest to the aspect.
rows = 2 * round(height / ROW_HEIGHT / 2)
core_height = round(rows * ROW_HEIGHT, 3)
sites = round((aspect * (core_height + 2 * margin) - 2 * margin) / SITE_WIDTH)
core_width = round(sites * SITE_WIDTH, 3)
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
outline["die_aspect"] = round(outline["die"][2] / outline["die"][3], 4)
outline["die_area_um2"] = round(outline["die"][2] * outline["die"][3], 1)
json.dump(outline, open(args.json, "w"), indent=2)
write_tcl(outline)
print(f"outline: die {outline['die'][2]} x {outline['die'][3]} um ({outline['die_aspect']}:1, "
      f"{outline['die_area_um2']} um2), core {core_width} x {core_height} um, cells {cell_area:.0f} um2, "
      f"macros {macro_area:.0f} um2, taps about {tap_area:.0f} um2, utilization {outline['utilization']:.3f}")
