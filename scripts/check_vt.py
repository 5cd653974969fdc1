#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells, taps, fill and decaps left out."""
import argparse
import sys

from checklib import Def, is_macro, is_physical, masters, run

SLVT_SUFFIX = "_ASAP7_75t_SL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    def check():
        layout = Def(args.layout)
        records = layout.resolve(masters(args.platform))
        cells = [n for n, r in records.items() if not is_macro(r) and not is_physical(r)]
        if not cells:
            return False, f"{args.layout} holds no standard cells"
        slvt = sum(1 for n in cells if layout.components[n].endswith(SLVT_SUFFIX))
        lvt = sum(1 for n in cells if layout.components[n].endswith("_ASAP7_75t_L"))
        share = 100 * slvt / len(cells)
        return share <= args.limit_pct, (
            f"{slvt} SLVT cells of {len(cells)}, {share:.2f}% (limit {args.limit_pct:g}%), "
            f"{100 * lvt / len(cells):.1f}% LVT, in {args.layout}")

    return run("SLVT share", check)


if __name__ == "__main__":
    sys.exit(main())
