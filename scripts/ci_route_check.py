#!/usr/bin/env python3
"""Routed-layout gate for CI: router DRC, unrouted nets, and the flow's own slack and limits."""
import argparse
import fnmatch
import os
import re
import sys

SUMMARY = re.compile(
    r"setup WNS (?P<setup>-?[\d.]+) ps, TNS (?P<setup_tns>-?[\d.]+) ps \(slow\); "
    r"hold WNS (?P<hold>-?[\d.]+) ps, TNS (?P<hold_tns>-?[\d.]+) ps \(fast\); "
    r"hold at slow (?P<hold_slow>-?[\d.]+) ps; limits missed (?P<limits>\d+)")

# Slack of the flow's summary line and the sign-off item that each stands for
SLACKS = [("setup", "slack", "setup/func/SS"), ("hold", "slack", "hold/func/FF"),
          ("hold_slow", "slack", "hold/func/SS")]


def read_pending(path, design):
    """Rows of the pending list as (check, item or None) for this design."""
    rows = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]):
            continue
        rows.append((parts[1], parts[2] if len(parts) > 2 else None))
    return rows


def listed(rows, check, item):
    return any(row_check == check and (row_item is None or fnmatch.fnmatchcase(item, row_item))
               for row_check, row_item in rows)


def drc_markers(path):
    text = open(path).read()
    markers = len(re.findall(r"violation type", text, re.I))
    if markers == 0 and text.strip():
        raise ValueError(f"{path} holds text but no violation that this check can read")
    return markers


def unrouted_nets(path):
    """Signal nets of a DEF with two or more terminals and no routed wire."""
    unrouted = []
    total = 0
    section = False
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not section:
            section = stripped.startswith("NETS ")
            continue
        if stripped.startswith("END NETS"):
            break
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        match = re.match(r"-\s+(\S+)", text)
        if not match:
            raise ValueError(f"{path}: cannot read the net statement '{text[:80]}'")
        head = text.split("+", 1)[0]
        terminals = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        if terminals < 2:
            continue
        total += 1
        if "+ ROUTED" not in text:
            unrouted.append(match.group(1))
    if not section:
        raise ValueError(f"{path} has no NETS section")
    return total, unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, nargs="+", help="router DRC reports")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--timing", required=True, help="stage report whose first line is the flow's summary")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    failures = 0

    def verdict(ok, name, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failures += not ok

    for path in args.drc:
        try:
            markers = drc_markers(path)
        except (OSError, ValueError) as error:
            verdict(False, "router drc", f"could not be judged, {error}")
            continue
        verdict(markers == 0, "router drc", f"{markers} violations in {path}")

    try:
        total, unrouted = unrouted_nets(args.def_file)
        verdict(not unrouted, "routing",
                f"{len(unrouted)} of {total} nets unrouted" + (f", such as {' '.join(unrouted[:5])}" if unrouted else ""))
    except (OSError, ValueError) as error:
        verdict(False, "routing", f"could not be judged, {error}")

    try:
        rows = read_pending(args.pending, args.design)
        first = open(args.timing).readline()
        match = SUMMARY.search(first)
        if not match:
            raise ValueError(f"the first line of {args.timing} is no timing summary: {first.strip()[:120]}")
    except (OSError, ValueError) as error:
        verdict(False, "timing", f"could not be judged, {error}")
        return 1

    for field, check, item in SLACKS:
        slack = float(match.group(field))
        if slack >= 0:
            verdict(True, item, f"{slack:.1f} ps")
        elif listed(rows, check, item):
            print(f"OPEN {item}: {slack:.1f} ps, listed in {args.pending}")
        else:
            verdict(False, item, f"{slack:.1f} ps, not listed in {args.pending}")
    limits = int(match.group("limits"))
    if limits == 0:
        verdict(True, "limits", "no slew or capacitance limit missed, scan enable free")
    elif listed(rows, "electrical", "slew/func/SS"):
        print(f"OPEN limits: {limits} pins over a limit, listed in {args.pending}")
    else:
        verdict(False, "limits", f"{limits} pins over a slew or capacitance limit, not listed in {args.pending}")

    print(f"route check: {'failed' if failures else 'passed'}"
          f" ({os.path.basename(args.def_file)}, {os.path.basename(args.timing)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
