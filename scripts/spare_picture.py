#!/usr/bin/env python3
"""Picture of the spare groups on the routed layout: macros, APB register file (its synchronizer stages
apart), groups by clock, and with --used the spares that an ECO took into use, framed."""
import argparse
import os
import re
import sys

from checklib import CheckError, is_macro, masters
from check_spares import SPARE_NAME, Connections, read_placement

COLOURS = {"clk": "#d03a2f", "apb_pclk": "#2050d0"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tekoa_lb")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("--used", help="file naming the spares taken into use, one a line")
    args = parser.parse_args()
    used = set(open(args.used).read().split()) if args.used else set()

    library = masters(args.platform)
    components = read_placement(args.layout, library)
    connections = Connections(args.netlist, args.top, library)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", open(args.layout).read(), re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.layout).read(), re.M).group(1))
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    scale = args.scale

    def box(centre, size, fill, opacity=1.0):
        x, y = centre[0] - size[0] / 2, centre[1] + size[1] / 2
        return (f'<rect x="{x * scale:.1f}" y="{(height - y) * scale:.1f}" width="{size[0] * scale:.1f}" '
                f'height="{size[1] * scale:.1f}" fill="{fill}" fill-opacity="{opacity}"/>')

    register_flops = [name for name in connections.instances if name.startswith("u_apb_regs.")
                      and connections.is_flop(name) and connections.clock_port(name) == "apb_pclk"]
    stages = connections.synchronizer_stages(register_flops)

    shapes = []
    frames = []
    clocks = {}
    for name, component in components.items():
        master = library[component["master"]]
        if component["centre"] is None:
            raise CheckError(f"{name} is not placed")
        if is_macro(master):
            shapes.append(box(component["centre"], master["size"], "#b8b8b8"))
        elif name in stages:
            shapes.append(box(component["centre"], (1.2, 0.54), "#e08a00"))
        elif name.startswith("u_apb_regs.") and re.search(r"DFF|SDF", component["master"]):
            shapes.append(box(component["centre"], (1.2, 0.54), "#2a9a2a"))
        match = SPARE_NAME.match(name)
        if match and match.group(3) == "flop":
            clocks[f"spare_{match.group(1)}_{match.group(2)}"] = connections.clock_port(name)
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            group = f"spare_{match.group(1)}_{match.group(2)}"
            size = library[component["master"]]["size"]
            shapes.append(box(component["centre"], (max(size[0], 0.6), 0.6), COLOURS.get(clocks.get(group), "#000000")))
            if name in used:
                x, y = component["centre"]
                # A frame of four filled bars: the picture's converter draws no strokes.
                for centre, size in (((x, y + 2.2), (5.0, 0.6)), ((x, y - 2.2), (5.0, 0.6)),
                                     ((x - 2.2, y), (0.6, 5.0)), ((x + 2.2, y), (0.6, 5.0))):
                    frames.append(box(centre, size, "#000000"))
    missing = used - set(components)
    if missing:
        raise CheckError(f"spares named as used are not in the layout: {sorted(missing)[:3]}")

    with open(args.svg, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" height="{height * scale:.0f}">\n')
        svg.write(f'<rect width="100%" height="100%" fill="white" stroke="black"/>\n')
        svg.write("\n".join(shapes + frames) + "\n</svg>\n")
    print(f"spare picture: {sum(1 for n in components if SPARE_NAME.match(n))} spare cells, "
          f"{sum(1 for c in clocks.values() if c == 'apb_pclk')} groups on apb_pclk, {len(used)} framed as used, "
          f"in {args.svg}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
