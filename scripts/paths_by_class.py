#!/usr/bin/env python3
"""Worst setup paths of flow stages by class, from the lists that flow/worst_paths_by_class.tcl writes."""
import argparse
import collections
import os
import re
import sys

MARGIN = 0.05
CLASSES = ["unit to unit", "flop to macro", "macro to flop", "ports", "crossings and resets"]

parser = argparse.ArgumentParser()
parser.add_argument("paths", nargs="+", metavar="TSV")
parser.add_argument("--period", type=float, default=833.0, help="clock period in ps; 'near' is under 5%% of it")
parser.add_argument("--count", type=int, default=3, help="worst paths listed for each class")
args = parser.parse_args()

lines = []


def say(text=""):
    lines.append(text)


def need(path):
    if not os.path.exists(path):
        sys.exit(f"paths_by_class: {path} is missing")
    return open(path).read()


def read_paths(path):
    """Cell mix, stage figures and paths of one path list."""
    name = os.path.basename(path)
    text = need(path)
    result = {"paths": []}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "cells":
            result["mix"] = {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}
        elif fields[0] in ("setup", "hold"):
            result[fields[0]] = {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}
        elif fields[0] == "path" and len(fields) == 11:
            result["paths"].append({
                "slack": float(fields[1]), "start": fields[2], "start_kind": fields[3],
                "start_clock": fields[4], "end": fields[5], "end_kind": fields[6], "end_clock": fields[7],
                "wire": float(fields[8]), "hop": float(fields[9]),
                "cells": fields[10].split(",") if fields[10] else []})
        else:
            sys.exit(f"paths_by_class: unparsed line in {name}: {line[:80]}")
    worst = {}
    for path in result["paths"]:
        if path["end"] not in worst or path["slack"] < worst[path["end"]]["slack"]:
            worst[path["end"]] = path
    result["paths"] = sorted(worst.values(), key=lambda path: path["slack"])
    if "mix" not in result:
        sys.exit(f"paths_by_class: no cell mix in {name}")
    return result


def unit(pin, kind):
    """Unit of a path end: its leading module instances, or the port's interface."""
    if kind == "port":
        match = re.match(r"(pd|dq|be|apb|scan)_", pin)
        return (match.group(1) + "_ ports") if match else pin
    instance = pin.rsplit("/", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", instance)[:-1]
    names = []
    for part in parts:
        if not part.startswith("u_"):
            break
        names.append(part)
    return ".".join(names) if names else "top"


def path_class(path):
    if path["start_clock"] != path["end_clock"] or "-" in (path["start_clock"], path["end_clock"]):
        return "crossings and resets"
    if "port" in (path["start_kind"], path["end_kind"]):
        return "ports"
    if path["end_kind"] == "macro":
        return "flop to macro"
    if path["start_kind"] == "macro":
        return "macro to flop"
    return "unit to unit"


def vt(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


def describe(path):
    logic = [cell for cell in path["cells"] if not re.match(r"(BUF|INV|HB)", cell)]
    mix = collections.Counter(vt(cell) for cell in path["cells"])
    kinds = ", ".join(f"{count} {name}" for name, count in sorted(mix.items()))
    return (f"{len(path['cells'])} cells ({len(logic)} logic, {len(path['cells']) - len(logic)} buffers "
            f"and inverters; {kinds}), {path['wire']:.0f} um of wire (longest hop {path['hop']:.0f} um)")


def cell_names(path):
    return " ".join(cell.replace("_ASAP7_75t", "") for cell in path["cells"])


def class_table(paths, period):
    margin = MARGIN * period
    say(f"{'Class':<22} {'Failing':>8} {'Under 5%':>9} {'Worst':>9}  Worst path")
    by_class = collections.defaultdict(list)
    for path in paths:
        by_class[path_class(path)].append(path)
    for name in CLASSES:
        members = sorted(by_class.get(name, []), key=lambda path: path["slack"])
        if not members:
            say(f"{name:<22} {'-':>8} {'-':>9} {'-':>9}  none among the listed paths")
            continue
        failing = sum(1 for path in members if path["slack"] < 0)
        near = sum(1 for path in members if path["slack"] < margin)
        worst = members[0]
        say(f"{name:<22} {failing:>8} {near:>9} {worst['slack']:>9.1f}  "
            f"{unit(worst['start'], worst['start_kind'])} to {unit(worst['end'], worst['end_kind'])}")
    return by_class


def worst_paths(by_class, count, period):
    margin = MARGIN * period
    for name in CLASSES:
        members = sorted(by_class.get(name, []), key=lambda path: path["slack"])[:count]
        if not members:
            continue
        say(f"{name}:")
        for path in members:
            say(f"  {path['slack']:8.1f} ps  {path['start']} -> {path['end']}")
            say(f"             {describe(path)}")
            say(f"             {cell_names(path)}")
        if name == "ports":
            interfaces = {}
            for path in by_class[name]:
                side = unit(path["start"], path["start_kind"]) if path["start_kind"] == "port" \
                    else unit(path["end"], path["end_kind"])
                direction = "in" if path["start_kind"] == "port" else "out"
                key = f"{side} {direction}"
                if key not in interfaces or path["slack"] < interfaces[key]["slack"]:
                    interfaces[key] = path
            say("  worst by interface: " + ", ".join(
                f"{key} {path['slack']:.1f} ps ({len(path['cells'])} cells, {path['wire']:.0f} um)"
                for key, path in sorted(interfaces.items(), key=lambda item: item[1]["slack"])))
        pairs = collections.defaultdict(list)
        for path in by_class[name]:
            if path["slack"] < margin:
                pairs[(unit(path["start"], path["start_kind"]), unit(path["end"], path["end_kind"]))].append(path)
        if pairs:
            say(f"  endpoints under {margin:.1f} ps by units:")
            for (start, end), members in sorted(pairs.items(), key=lambda item: min(p["slack"] for p in item[1])):
                depth = max(len(path["cells"]) for path in members)
                wire = max(path["wire"] for path in members)
                say(f"    {start} to {end}: {len(members)}, worst {min(p['slack'] for p in members):.1f} ps, "
                    f"up to {depth} cells and {wire:.0f} um")
        say()


def mix_line(mix):
    cells = mix["cells"]
    return (f"{int(cells)} cells, {mix['area']:.1f} um2; SLVT {int(mix['SLVT'])} ({100 * mix['SLVT'] / cells:.1f}%), "
            f"LVT {int(mix['LVT'])} ({100 * mix['LVT'] / cells:.1f}%)")


def utilization(mix):
    return 100 * (mix["area"] + mix["taps"] + mix["macros"]) / mix["core"]


for path in args.paths:
    figures = read_paths(path)
    say(path)
    say("  " + "; ".join(f"{key} {value:g}" for key, value in figures["setup"].items()))
    if "hold" in figures:
        say("  hold " + "; ".join(f"{key} {value:g}" for key, value in figures["hold"].items()))
    say(f"  {mix_line(figures['mix'])}, utilization {utilization(figures['mix']):.1f}%")
    say()
    worst_paths(class_table(figures["paths"], args.period), args.count, args.period)
print("\n".join(lines))
