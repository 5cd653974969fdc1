#!/usr/bin/env python3
"""Area of the cells that hold repair added, against the standard-cell area."""
import argparse
import sys

from checklib import Def, area, is_macro, is_physical, masters, matches, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--names", nargs="+", required=True, help="instance names that hold repair gives")
    parser.add_argument("--masters", nargs="+", required=True, help="delay cells")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    def check():
        layout = Def(args.layout)
        records = layout.resolve(masters(args.platform))
        cells = {n: r for n, r in records.items() if not is_macro(r) and not is_physical(r)}
        if not cells:
            return False, f"{args.layout} holds no standard cells"
        hold = [n for n in cells if matches(n, args.names) or matches(layout.components[n], args.masters)]
        total = sum(area(r) for r in cells.values())
        hold_area = sum(area(cells[n]) for n in hold)
        share = 100 * hold_area / total
        by_name = sum(1 for n in hold if matches(n, args.names))
        return share < args.limit_pct, (
            f"{len(hold)} cells ({by_name} named {' '.join(args.names)}, {len(hold) - by_name} more of "
            f"{' '.join(args.masters)}), {hold_area:.1f} um2, {share:.2f}% of {total:.1f} um2 of standard cells, "
            f"limit under {args.limit_pct:g}%, in {args.layout}")

    return run("hold buffers", check)


if __name__ == "__main__":
    sys.exit(main())
