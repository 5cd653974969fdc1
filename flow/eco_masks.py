#!/usr/bin/env python3
"""Wiring of two DEFs of one layout compared net by net, for the record of a metal-only ECO.

Usage: eco_masks.py START.def ECO.def [--json OUT]. Prints the nets whose wiring or pins
changed, the metal and via layers that their old or new wiring uses, and the layers on which
no shape changed. Placement is compared too: any cell added, removed, moved or resized is listed.
"""
import argparse
import collections
import json
import re
import sys

LAYER = re.compile(r"\b(M\d+|V\d+|Pad)\b")
# The kit's signal vias are named by the metals they join (VIA23 is the cut layer V2).
VIA = re.compile(r"\bVIA(\d)(\d)\w*")


def layers_of(shape):
    return set(LAYER.findall(shape)) | {f"V{low}" for low, _ in VIA.findall(shape)}


def sections(path):
    nets, components = {}, {}
    section, name, text = None, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS", "COMPONENTS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                name = (section, words[1])
                text = []
                (components if section == "COMPONENTS" else nets)[name] = text
            if name is not None:
                text.append(line.strip())
    return nets, components


def shapes(lines):
    """Routing statements of a net, one per segment or via, without the net's pin list"""
    body = " ".join(lines)
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", body)[1:]
    return collections.Counter(re.sub(r"\s+", " ", part.split(";")[0].split("+")[0]).strip() for part in routed)


def pins(lines):
    body = " ".join(lines)
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|SHAPE|SOURCE|NONDEFAULTRULE|WEIGHT)\b", body)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--json")
    parser.add_argument("--no-cell-changes", action="store_true", help="fail if any cell changed")
    args = parser.parse_args()

    old_nets, old_cells = sections(args.start)
    new_nets, new_cells = sections(args.eco)
    if not old_nets or not new_nets:
        sys.exit("eco_masks: a DEF has no NETS section")

    changed, pins_changed, layers = [], [], collections.Counter()
    all_layers = set()
    for key in sorted(set(old_nets) | set(new_nets)):
        old = shapes(old_nets.get(key, []))
        new = shapes(new_nets.get(key, []))
        for shape in list(old) + list(new):
            all_layers.update(layers_of(shape))
        if pins(old_nets.get(key, [])) != pins(new_nets.get(key, [])):
            pins_changed.append(key[1])
        if old != new:
            changed.append(key[1])
            for shape in (old - new) + (new - old):
                for layer in layers_of(shape):
                    layers[layer] += 1

    cells = [name for section, name in sorted(set(old_cells) | set(new_cells))
             if old_cells.get((section, name)) != new_cells.get((section, name))]
    untouched = sorted(all_layers - set(layers), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    record = {
        "nets_rewired": changed,
        "nets_with_new_pins": pins_changed,
        "nets_rewired_without_new_pins": sorted(set(changed) - set(pins_changed)),
        "shapes_changed_by_layer": dict(sorted(layers.items())),
        "layers_unchanged": untouched,
        "cells_changed": cells,
    }
    print(f"eco_masks: {len(changed)} nets rewired, {len(pins_changed)} with changed pins, "
          f"{len(record['nets_rewired_without_new_pins'])} others; layers changed "
          f"{' '.join(sorted(layers))}; unchanged {' '.join(untouched)}; {len(cells)} cells changed")
    if args.json:
        json.dump(record, open(args.json, "w"), indent=1)
    if args.no_cell_changes and cells:
        sys.exit(f"eco_masks: {len(cells)} cells added, removed, moved or resized, first {cells[0]}")


if __name__ == "__main__":
    main()
