#!/usr/bin/env python3
"""Write a stage's input digest, touching the file only when the digest changes.

Make compares dates, so a stage that depends on this file is redone only when the
content of its inputs changed, not when a fresh checkout gave them new dates.
Arguments are files, or NAME=VALUE settings taken as text.
"""
import hashlib
import os
import sys

target, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
lines = []
for item in inputs:
    if os.path.isfile(item):
        with open(item, "rb") as handle:
            value = hashlib.sha256(handle.read()).hexdigest()
    elif "=" in item:
        value = hashlib.sha256(item.encode()).hexdigest()
    else:
        sys.exit(f"stamp: input {item} is missing")
    lines.append(f"{value}  {item}\n")
    digest.update(lines[-1].encode())
text = f"{digest.hexdigest()}\n" + "".join(lines)

old = open(target).read() if os.path.exists(target) else None
if text != old:
    with open(target + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(target + ".tmp", target)
