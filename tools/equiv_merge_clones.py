#!/usr/bin/env python3
"""Fold each clock gate clone of a flat netlist back into its original gate.

The layout clones a clock gate beside a distant group of its registers (flow/clock_gate_clones.tcl),
and the equivalence checker finds no register relation across the split gated clocks. A clone is
the same cell as its original, and each of its inputs must reach the same net as the original's
through buffers and inverters only, with the same parity of inversions. Where that holds for every
input of every clone, the clone computes the original's gated clock, and its registers are moved to
the original's output and the clone deleted. Any clone that does not hold stops the script.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CLONE = re.compile(r"^(.*)_clone\d+$")


def drive_free(master):
    """A cell's name without its drive strength and threshold voltage (ICGx4_ASAP7_75t_L: ICG)."""
    return re.sub(r"x(p?[0-9]+)_ASAP7_75t_\w+$", "", master)
GATE_INPUTS = ("CLK", "ENA", "SE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate-prefix", default="ICG")
    args = parser.parse_args()
    text = open(args.netlist).read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins, match)
        for output in ("Y", "GCLK"):
            if output in pins:
                drivers[pins[output]] = (master, pins)

    def source(net):
        """The net that a chain of buffers and inverters starts from, and its inversion parity."""
        parity = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            master, pins = drivers[net]
            if master.startswith(("BUF", "HB")):
                net = pins["A"]
            elif master.startswith(("INV", "CKINV")):
                net = pins["A"]
                parity ^= 1
            else:
                break
        return net, parity

    clones = {}
    faults = []
    for name, (master, pins, _) in instances.items():
        clone = CLONE.match(name.lstrip("\\").rstrip())
        if not master.startswith(args.gate_prefix) or not clone:
            continue
        original = ("\\" if name.startswith("\\") else "") + clone.group(1)
        if original not in instances:
            faults.append(f"{name}: no original gate {original}")
            continue
        original_master, original_pins, _ = instances[original]
        # A clone may be another drive of the gate cell; the pins and the function are the same.
        if drive_free(original_master) != drive_free(master):
            faults.append(f"{name}: {master}, but its original is {original_master}")
        for pin in GATE_INPUTS:
            if source(pins.get(pin, "")) != source(original_pins.get(pin, "")):
                faults.append(f"{name}/{pin} does not reach the original's {pin} net through buffers and inverter pairs")
        clones[name] = (pins["GCLK"], original_pins["GCLK"])
    if faults:
        sys.exit("equiv_merge_clones: " + "; ".join(faults))

    # Registers of each clone onto the original's gated clock; the clones go.
    renames = {clone_net: original_net for clone_net, original_net in clones.values()}
    removed = {instances[name][2].span() for name in clones}
    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    for clone_net, original_net in renames.items():
        text = re.sub(r"\(\s*" + re.escape(clone_net) + r"\s*\)", f"({original_net})", text)
        text = re.sub(r"^\s*wire\s+" + re.escape(clone_net) + r"\s*;\n", "", text, flags=re.M)
    with open(args.output, "w") as target:
        target.write(text)
    print(f"equiv_merge_clones: {len(clones)} clock gate clones folded into their originals")


if __name__ == "__main__":
    main()
