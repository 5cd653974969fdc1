#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"{args.netlist}: no module {args.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Each removed port keeps its width as a wire, so that bit selects on it still read.
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as an output of {args.top}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
