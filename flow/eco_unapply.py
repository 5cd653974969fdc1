#!/usr/bin/env python3
"""Bad input for the ECO's equivalence check: the ECO's netlist with its first register endpoint
put back on the net that drives that pin in the base netlist, so that the change is undone there.

Usage: eco_unapply.py --edit eco_spares.tcl --base BASE.v --eco ECO.v --out BAD.v
"""
import argparse
import re
import sys


def connection(text, instance, pin):
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"eco_unapply: no cell {instance}")
    net = re.search(r"\." + pin + r"\(\s*([^()\s]+)\s*\)", match.group(1))
    if not net:
        sys.exit(f"eco_unapply: {instance} has no pin {pin}")
    return match, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    endpoint = re.search(r"^\s*\{register \{(\S+)\} (\w+) ", open(args.edit).read(), re.M)
    if not endpoint:
        sys.exit("eco_unapply: the edit moves no register endpoint")
    name = "\\" + endpoint.group(1).replace("\\[", "[").replace("\\]", "]") + " "
    pin = endpoint.group(2)
    base, eco = open(args.base).read(), open(args.eco).read()
    _, old = connection(base, name, pin)
    cell, new = connection(eco, name, pin)
    if old.group(1) == new.group(1):
        sys.exit(f"eco_unapply: {name.strip()}/{pin} is on the same net in both netlists")
    start = cell.start(1) + new.start(1)
    end = cell.start(1) + new.end(1)
    bad = eco[:start] + old.group(1) + eco[end:]
    open(args.out, "w").write(bad)
    print(f"eco_unapply: {name.strip()}/{pin} put back from {new.group(1)} on {old.group(1)}")


if __name__ == "__main__":
    main()
