#!/usr/bin/env python3
"""Pin positions by interface: each prefix on its own edge, lanes and slots in order."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flowlib

# Track grids of the pin layers (offset, pitch) and the pin sizes along and across the edge
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_DEPTH = 0.24

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--tcl", required=True)
args = parser.parse_args()

settings = flowlib.read_settings(args.settings)
outline = json.load(open(args.outline))
ports = flowlib.top_ports(args.netlist, settings["design"])
die_x0, die_y0, die_x1, die_y1 = outline["die"]
core_x0, core_y0, core_x1, core_y1 = outline["core"]

sides = dict(zip(settings["pin_sides"][0::2], settings["pin_sides"][1::2]))
group_widths = dict(zip(settings["pin_groups"][0::2], map(int, settings["pin_groups"][1::2])))
centre = settings["centre_pins"]


def side_of(name):
    if name in centre:
        return "north"
    for prefix, side in sides.items():
        if name.startswith(prefix):
            return side
    sys.exit(f"pins: port {name} has no edge")


def order_key(port):
    """Lane or slot groups first, by group and bit, then the other ports as declared."""
    _, name, index = port
    if name in group_widths and index is not None:
        return (0, index // group_widths[name], sorted(group_widths).index(name), index)
    return (1, 0, 0, 0)


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


edges = {"north": [], "south": [], "east": [], "west": []}
for port in ports:
    edges[side_of(port[1])].append(port)
for side in edges:
    declared = {port: n for n, port in enumerate(edges[side])}
    edges[side].sort(key=lambda port: (order_key(port), declared[port]))

# Each clk chain of scan runs through a strip of the die, the first at the south, and
# starts and ends at the west edge, so its two ports sit at the height of its strip. The
# other west ports keep their order and fill the edge evenly around them.
chain_pattern = re.compile(rf"^({settings['scan_in_port']}|{settings['scan_out_port']})$")
strip_chains = int(dict(zip(settings["scan_chain_clocks"][0::2], settings["scan_chain_clocks"][1::2]))["clk"])
west_other = [p for p in edges["west"] if not (chain_pattern.match(p[1]) and p[2] is not None and p[2] < strip_chains)]
west_keys = {p: (n + 0.5) / len(west_other) for n, p in enumerate(west_other)}
for port in edges["west"]:
    if port not in west_keys:
        west_keys[port] = (port[2] + 0.5) / strip_chains
edges["west"].sort(key=lambda port: (west_keys[port], port[1] == settings["scan_out_port"]))

# clk and rst_n take the middle of the north edge
north = [p for p in edges["north"] if p[1] not in centre]
middle = len(north) // 2
edges["north"] = north[:middle] + [p for p in edges["north"] if p[1] in centre] + north[middle:]

# The east edge stops below the predictor, whose corner it shares.
masters = flowlib.read_lef_sizes(flowlib.lef_files(os.environ["PLATFORM_DIR"]))
predictor_height = masters[settings["predictor_master"]]["size"][1]
spans = {
    "north": (core_x0 + 1.0, core_x1 - 1.0),
    "south": (core_x0 + 1.0, core_x1 - 1.0),
    "east": (core_y0 + 4.0, core_y1 - predictor_height - 4.0),
    "west": (core_y0 + 4.0, core_y1 - 4.0),
}


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


lines = []
for side, pins in edges.items():
    if not pins:
        continue
    start, end = spans[side]
    step = (end - start) / len(pins)
    vertical = side in ("north", "south")
    layers = settings["pin_layers_north_south"] if vertical else settings["pin_layers_east_west"]
    for n, (_, name, index) in enumerate(pins):
        layer = layers[n % len(layers)]
        along = snap(start + (n + 0.5) * step, layer)
        width = PIN_WIDTH[layer]
        if vertical:
            y = die_y1 - PIN_DEPTH / 2 if side == "north" else die_y0 + PIN_DEPTH / 2
            location, size = (along, round(y, 3)), (width, PIN_DEPTH)
        else:
            x = die_x1 - PIN_DEPTH / 2 if side == "east" else die_x0 + PIN_DEPTH / 2
            location, size = (round(x, 3), along), (PIN_DEPTH, width)
        lines.append(f"place_pin -pin_name {{{bit_name(name, index)}}} -layer {layer} "
                     f"-location {{{location[0]} {location[1]}}} -pin_size {{{size[0]} {size[1]}}}")

with open(args.tcl, "w") as tcl:
    tcl.write("\n".join(lines) + "\n")
print("pins: " + ", ".join(f"{side} {len(pins)}" for side, pins in edges.items()))
