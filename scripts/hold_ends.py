#!/usr/bin/env python3
"""Hold at FF end by end, before and after a change, from two sign-off runs' timing tables.

Usage: hold_ends.py BEFORE_RUN AFTER_RUN [--window PS] [--target PS] [--out FILE]
Each run is a sign-off output folder; its timing/MODE/FF/sta.tsv gives the hold slack of every
end in each mode. Every end under TARGET + WINDOW in either run is listed, with both modes.
The script fails when an end that met TARGET before misses it after, or when a table is
missing or holds no hold slack.
"""
import argparse
import os
import sys

MODES = ("func", "shift")


def hold_slacks(run, mode):
    path = os.path.join(run, "timing", mode, "FF", "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"hold_ends: {path} is missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                end, slack = fields[5], float(fields[4]) * 1000
                slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        sys.exit(f"hold_ends: {path} holds no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--target", type=float, default=10.0, help="hold kept for the top, ps")
    parser.add_argument("--window", type=float, default=5.0, help="ends within this of the target are listed, ps")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = [f"# Written by scripts/hold_ends.py from {args.before} (before) and {args.after} (after)",
             f"# hold at FF, ps: end, then before and after in each mode; ends under {args.target + args.window:g} ps"]
    misses, listed, worst = [], 0, {}
    tables = {mode: (hold_slacks(args.before, mode), hold_slacks(args.after, mode)) for mode in MODES}
    ends = set()
    for before, after in tables.values():
        ends |= {end for end, slack in before.items() if slack < args.target + args.window}
        ends |= {end for end, slack in after.items() if slack < args.target + args.window}
    for end in sorted(ends):
        words = [end]
        for mode in MODES:
            before, after = tables[mode]
            old, new = before.get(end), after.get(end)
            words.append(f"{mode} {'-' if old is None else f'{old:.2f}'} {'-' if new is None else f'{new:.2f}'}")
            if old is not None and new is not None and old >= args.target > new:
                misses.append(f"{end} ({mode}): {old:.2f} -> {new:.2f} ps")
        lines.append("  ".join(words))
        listed += 1
    for mode in MODES:
        before, after = tables[mode]
        worst[mode] = (min(before.values()), min(after.values()))
    lines.append("")
    for mode in MODES:
        lines.append(f"worst {mode}: {worst[mode][0]:.2f} before, {worst[mode][1]:.2f} after")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(f"hold ends: {listed} ends under {args.target + args.window:g} ps; worst "
          + ", ".join(f"{mode} {worst[mode][0]:.2f} -> {worst[mode][1]:.2f} ps" for mode in MODES))
    if misses:
        print("FAIL hold ends pushed under the target: " + "; ".join(misses))
        sys.exit(1)


if __name__ == "__main__":
    main()
