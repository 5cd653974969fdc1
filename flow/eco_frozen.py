#!/usr/bin/env python3
"""Prints the except list of the ECO's [frozen] table from the edit stage's record.

Usage: eco_frozen.py build/eco/flow/reports/eco_cells.txt. The start cells that the edit
removed, and the new registers and gate clones that join the clock tree, by the names that
sign-off prints.
The list is pasted into the ECO's sign-off configuration after a change of the ECO.
"""
import sys

removed, sinks, clones = [], [], []
for line in open(sys.argv[1]):
    words = line.split()
    if words and words[0] == "removed":
        removed.append(words[1])
    elif words and words[0] == "clock":
        sinks.append(words[1])
    elif words and words[0] == "clone":
        clones.append(words[1])
if not removed and not sinks:
    sys.exit("eco_frozen: the record names no removed cell and no new register")


def printed(name):
    return name.replace("\\[", "[").replace("\\]", "]")


print("except = [")
print(f"  # {len(removed)} cells of the old cones that only changed endpoints read, removed")
for name in sorted(removed):
    print(f'  "{printed(name)}",')
print(f"  # {len(sinks)} new registers, new sinks of the clock tree")
for name in sorted(sinks):
    print(f'  "{printed(name)}",')
if clones:
    print(f"  # {len(clones)} new clones of clock gates, which drive new registers")
    for name in sorted(clones):
        print(f'  "{printed(name)}",')
print("]")
