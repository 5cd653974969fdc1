#!/usr/bin/env python3
"""Faulty copies of a stage report for the route check, and the pending list without timing rows.

Usage: bad_timing.py REPORT PENDING OUT_DIR
Writes setup.rpt, hold.rpt and limits.rpt, each with one miss in the summary line, and
pending (the list less its slack and electrical rows).
"""
import os
import re
import sys

report, pending, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
lines = open(report).read().split("\n")
first = lines[0]
faults = {
    "setup": (r"setup WNS -?[\d.]+ ps", "setup WNS -12.5 ps"),
    "hold": (r"hold WNS -?[\d.]+ ps", "hold WNS -3.5 ps"),
    "limits": (r"limits missed \d+", "limits missed 7"),
}
for name, (pattern, text) in faults.items():
    changed, count = re.subn(pattern, text, first, count=1)
    if count != 1:
        sys.exit(f"bad_timing: no '{pattern}' in the first line of {report}")
    with open(os.path.join(out, f"{name}.rpt"), "w") as handle:
        handle.write("\n".join([changed] + lines[1:]))

kept = [line for line in open(pending) if not re.match(r"\S+:(slack|electrical)\b", line)]
with open(os.path.join(out, "pending"), "w") as handle:
    handle.writelines(kept)
