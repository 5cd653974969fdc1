#!/usr/bin/env python3
"""Figures of the 1.2 GHz trial from its stage reports and path lists."""
import argparse
import collections
import os
import re
import sys

PERIOD = 833.0
BASE_PERIOD = 909.0
MARGIN = 0.05
CLASSES = ["unit to unit", "flop to macro", "macro to flop", "ports", "crossings and resets"]

parser = argparse.ArgumentParser()
parser.add_argument("--trial", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--base-reports", required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []
problems = []


def say(text=""):
    lines.append(text)


def need(path):
    if not os.path.exists(path):
        sys.exit(f"trial_report: {path} is missing")
    return open(path).read()


def read_paths(name):
    """Cell mix, stage figures and paths of one path list."""
    text = need(os.path.join(args.trial, "paths", name + ".tsv"))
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
            sys.exit(f"trial_report: unparsed line in {name}.tsv: {line[:80]}")
    worst = {}
    for path in result["paths"]:
        if path["end"] not in worst or path["slack"] < worst[path["end"]]["slack"]:
            worst[path["end"]] = path
    result["paths"] = sorted(worst.values(), key=lambda path: path["slack"])
    if "mix" not in result:
        sys.exit(f"trial_report: no cell mix in {name}.tsv")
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


def stage_report(name):
    """First line of a flow stage report: setup and hold as the stage judged them."""
    path = os.path.join(args.trial, "flow", "reports", name + ".rpt")
    text = need(path)
    return text.splitlines()[0], text.splitlines()[1]


def stage_time(name):
    path = os.path.join(args.trial, "flow", "logs", name + ".time")
    if not os.path.exists(path):
        problems.append(f"no time recorded for {name} ({path})")
        return "no time recorded"
    return open(path).read().strip()


def hold_cells(name):
    log = need(os.path.join(args.trial, "flow", "logs", name + ".log"))
    match = re.search(r"hold cells added in cts: (\d+)", log)
    if not match:
        sys.exit(f"trial_report: no hold cell count in the {name} log")
    return int(match.group(1))


stages = args.stages.split()
synth_counts = dict(re.findall(r"^(\S+)\s+(.+)$", need(os.path.join(args.trial, "synth", "cell_count.rpt")), re.M))
for key in ("cells", "flops", "slvt_cells", "cell_area_um2", "macro_area_um2"):
    if key not in synth_counts:
        sys.exit(f"trial_report: no {key} in the synthesis cell count")

say("Tekoa-LB trial of the 1.2 GHz grade (833 ps)")
say()
say("Run")
say("  " + open(os.path.join(args.trial, "synth", "synth.time")).read().strip())
for name in ["1_floorplan", "2_grid", "3_place"] + [s for s in stages if s != "3_place"]:
    say("  " + stage_time(name))
say()

say("Synthesis at 833 ps")
say(f"  cells {synth_counts['cells']}, flops {synth_counts['flops']}, SLVT {synth_counts['slvt_cells']}, "
    f"cell area {synth_counts['cell_area_um2']} um2, macros {synth_counts['macro_area_um2']} um2 (Liberty)")
grid = read_paths("2_grid")
say(f"  in the frozen outline after the scan swap and taps: {mix_line(grid['mix'])}")
say(f"  starting utilization {utilization(grid['mix']):.1f}% (cells {grid['mix']['area']:.1f} + taps "
    f"{grid['mix']['taps']:.1f} + macros {grid['mix']['macros']:.1f} um2 in {grid['mix']['core']:.1f} um2 of core)")
base_grid = os.path.join(args.trial, "paths", "base_2_grid.tsv")
if os.path.exists(base_grid):
    base = read_paths("base_2_grid")
    say(f"  release 1.3 at 909 ps, same outline: {mix_line(base['mix'])}, "
        f"starting utilization {utilization(base['mix']):.1f}%")
else:
    problems.append("release 1.3's floorplan database was not there, so its starting utilization is not compared")
say()

place = read_paths("3_place")
wns = place["setup"]["setup"]
say("Place, setup at SS, func mode, ideal clocks")
say(f"  WNS {wns:.1f} ps, TNS {place['setup']['tns']:.1f} ps, failing endpoints {int(place['setup']['failing'])}")
say(f"  {mix_line(place['mix'])}, utilization {utilization(place['mix']):.1f}%")
say(f"  period that this placement meets: {PERIOD - min(wns, 0.0):.1f} ps "
    f"({1000.0 / (PERIOD - min(wns, 0.0)):.3f} GHz)")
if wns >= args.limit:
    say(f"  within the limit of {args.limit} ps, so the trial went on to the tree and global route")
else:
    say(f"  misses the limit of {args.limit} ps (5% of the period), so the trial stopped after place")
say()
say(f"Classes at place (worst path to each endpoint; 'under 5%' counts slack under {MARGIN * PERIOD:.1f} ps)")
place_classes = class_table(place["paths"], PERIOD)
say()
worst_paths(place_classes, 3, PERIOD)

for name, title in (("base_3_place", "Release 1.3's placement at 909 ps"),
                    ("base_3_place_833", "Release 1.3's placement timed at 833 ps")):
    if not os.path.exists(os.path.join(args.trial, "paths", name + ".tsv")):
        problems.append(f"{title} was not timed: release 1.3's placed database was not there")
        continue
    base = read_paths(name)
    period = BASE_PERIOD if name == "base_3_place" else PERIOD
    say(f"{title}, setup at SS")
    say(f"  WNS {base['setup']['setup']:.1f} ps, TNS {base['setup']['tns']:.1f} ps, "
        f"failing endpoints {int(base['setup']['failing'])}; {mix_line(base['mix'])}")
    classes = class_table(base["paths"], period)
    say()
    if name == "base_3_place_833":
        worst_paths(classes, 1, period)

for name in stages:
    if name == "3_place":
        continue
    figures = read_paths(name)
    first, second = stage_report(name)
    say(f"{name}, setup at SS and hold at FF, func mode")
    say(f"  stage report: {first}")
    say(f"  stage report: {second}")
    say(f"  WNS {figures['setup']['setup']:.1f} ps, TNS {figures['setup']['tns']:.1f} ps, failing endpoints "
        f"{int(figures['setup']['failing'])}; hold WNS {figures['hold']['hold']:.1f} ps, "
        f"TNS {figures['hold']['tns']:.1f} ps")
    say(f"  {mix_line(figures['mix'])}, utilization {utilization(figures['mix']):.1f}%")
    if name == "4_cts":
        say(f"  hold cells added by the tree stage's repair: {hold_cells(name)}")
    say()
    classes = class_table(figures["paths"], PERIOD)
    say()
    worst_paths(classes, 3, PERIOD)

for name in ("4_cts", "5_1_global_route"):
    path = os.path.join(args.base_reports, name + ".rpt")
    if os.path.exists(path):
        say(f"Release 1.3 at 909 ps, {name}: {open(path).readline().strip()}")
    else:
        problems.append(f"{path} is missing, so release 1.3's {name} figures are not compared")
say()
if problems:
    say("Not compared or not recorded")
    for problem in problems:
        say("  " + problem)

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
