#!/usr/bin/env python3
"""Writes a copy of a design description with the core clock set to another period."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description to copy")
    parser.add_argument("period_ns", type=float, help="period and target of the core clock in ns")
    parser.add_argument("out", help="the copy")
    parser.add_argument("--clock", default="clk", help="port of the clock to set")
    parser.add_argument("--sdc", nargs="+", help="the flow's constraints of the copy, in place of the original's")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"{args.design}: no single clock on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
