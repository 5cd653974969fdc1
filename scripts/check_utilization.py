#!/usr/bin/env python3
"""Starting and final utilization: cells, taps and macros over the core, fill and decaps left out."""
import argparse
import sys

from checklib import Def, area, is_physical, masters, run


def utilization(layout, library):
    records = layout.resolve(library)
    used = sum(area(r) for r in records.values() if not is_physical(r) or r["class"] == "CORE WELLTAP")
    x0, y0, x1, y1 = layout.core()
    return 100 * used / ((x1 - x0) * (y1 - y0)), (x1 - x0) * (y1 - y0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the floorplan with taps, before placement")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    args = parser.parse_args()

    def check():
        library = masters(args.platform)
        start, start_core = utilization(Def(args.start), library)
        final, final_core = utilization(Def(args.final), library)
        ok = abs(start - args.target_pct) <= args.tolerance_pct
        detail = (f"{start:.2f}% at the start ({args.start}), target {args.target_pct:g}% within "
                  f"{args.tolerance_pct:g} point; {final:.2f}% final ({args.final})")
        if abs(final_core - start_core) > 0.01:
            ok = False
            detail += f"; the core changed from {start_core:.2f} to {final_core:.2f} um2"
        return ok, detail

    return run("utilization", check)


if __name__ == "__main__":
    sys.exit(main())
