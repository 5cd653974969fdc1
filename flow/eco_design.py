#!/usr/bin/env python3
"""Writes the design description of the patched copy, with its paths under the copy.

Usage: eco_design.py COPY. COPY/design.json names files from the repository root; the copy's
RTL, bench, specification and model take their place.
"""
import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
design = json.load(open(path))


def moved(name):
    local = os.path.join(copy, name)
    if not os.path.exists(local):
        sys.exit(f"eco_design: {local} is missing from the copy")
    return local


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
design["spec"] = moved(design["spec"])
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
