#!/usr/bin/env python3
"""Gives the spare flops that an ECO took into use their registers' names, in a netlist copy.

Usage: eco_rename.py NETLIST.v NAMES.txt, where each line of NAMES.txt is "spare register", as
flow/eco_spares.py writes it. Metal cannot rename a cell, so the layout keeps the spare's name;
the equivalence check pairs the register by its name in this copy.
"""
import re
import sys

path, names = sys.argv[1], sys.argv[2]
text = open(path).read()
pairs = [line.split() for line in open(names) if line.strip()]
if not pairs:
    sys.exit(f"eco_rename: {names} names no spare")
for spare, register in pairs:
    pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"eco_rename: {spare} is instantiated {count} times in {path}")
open(path, "w").write(text)
print(f"eco_rename: {len(pairs)} spare flops renamed")
