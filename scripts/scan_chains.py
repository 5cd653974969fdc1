#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist and prepares the shift simulation."""
import argparse
import os
import re
import sys

from checklib import CheckError, Netlist, is_physical, masters, run

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import flowlib


class ChainFault(Exception):
    pass


BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SPARE_FLOP = re.compile(r"^spare_\d+_\d+_flop\d+$")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
OTHER_VT = re.compile(r"_ASAP7_75t_(L|SL)\b")
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
EMPTY_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*\)\s*;\n", re.M)


def trace(netlist, library, scan_in, scan_out):
    """Chains from each scan input port, through SI pins, to a scan output port."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        directions = library.get(master, {}).get("pins", {})
        for pin, net in pins.items():
            if directions.get(pin, {}).get("direction") == "INPUT":
                loads.setdefault(net, []).append((name, pin))

    def reach(net):
        """SI pins and scan output ports behind a net, through buffers and inverters, with parity."""
        found = []
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current.startswith(scan_out + "["):
                found.append((None, current, parity))
            for name, pin in loads.get(current, []):
                master, pins = netlist.instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((name, pin, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                    pending.append((pins["Y"], parity ^ bool(INVERTER.match(master))))
        return found

    widths = [index for direction, name, index in netlist.ports if name == scan_in and direction == "input"]
    if not widths:
        raise CheckError(f"the netlist has no {scan_in} port")
    chains = []
    on_chain = set()
    for index in sorted(widths):
        net = f"{scan_in}[{index}]"
        flops = []
        parity = 0
        while True:
            found = reach(net)
            if len(found) != 1:
                where = flops[-1] if flops else net
                raise ChainFault(f"chain {index} reaches {len(found)} scan pins or ports after {where}")
            name, pin, inverts = found[0]
            parity ^= inverts
            if name is None:
                if pin != f"{scan_out}[{index}]":
                    raise ChainFault(f"chain {index} ends at {pin}")
                break
            if name in on_chain:
                raise ChainFault(f"chain {index} loops back to {name}")
            on_chain.add(name)
            flops.append(name)
            parity ^= 1
            net = netlist.instances[name][1].get("QN")
            if net is None:
                raise ChainFault(f"chain {index} stops at {name}, whose QN is open")
        if not flops:
            raise ChainFault(f"chain {index} holds no flop")
        chains.append((index, flops, parity))
    left = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master) and name not in on_chain]
    spares_left = [name for name in netlist.instances if SPARE_FLOP.match(name) and name not in on_chain]
    faults = []
    if left:
        faults.append(f"{len(left)} scan flops are on no chain, such as {left[0]}")
    if spares_left:
        faults.append(f"{len(spares_left)} spare flops are on no chain, such as {spares_left[0]}")
    if faults:
        raise ChainFault("; ".join(faults))
    return chains


def clock_ports(netlist, library, names):
    """Input port that reaches the CLK pin of each named flop through clock gates, buffers and inverters."""
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        directions = library.get(master, {}).get("pins", {})
        for pin, net in pins.items():
            if directions.get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = name
    inputs = {f"{name}[{index}]" if index is not None else name
              for direction, name, index in netlist.ports if direction == "input"}

    def port(name):
        net = netlist.instances[name][1].get("CLK")
        for _ in range(32):
            if net is None or net in inputs:
                return net
            if net not in driver:
                return None
            master, pins = netlist.instances[driver[net]]
            if CLOCK_GATE.match(master):
                net = pins.get("CLK")
            elif CLOCK_BUFFER.match(master):
                net = pins.get("A")
            else:
                return None
        return None
    return {name: port(name) for name in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tekoa_lb")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                                           "settings.tcl"), help="for the clock of each chain")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def check():
        netlist = Netlist(args.netlist, args.top)
        library = masters(args.platform)
        try:
            chains = trace(netlist, library, args.scan_in, args.scan_out)
        except ChainFault as fault:
            return False, str(fault)

        # Spare flops by chain, each in a chain of its own clock. Chains are numbered by clock in the order
        # that the settings give.
        if not os.path.isfile(args.settings):
            raise CheckError(f"{args.settings} is missing")
        counts = flowlib.read_settings(args.settings).get("scan_chain_clocks")
        if not isinstance(counts, list) or len(counts) % 2:
            raise CheckError(f"{args.settings} sets no scan_chain_clocks")
        chain_clocks = [port for port, count in zip(counts[0::2], counts[1::2]) for _ in range(int(count))]
        if len(chain_clocks) != len(chains):
            raise CheckError(f"{args.settings} gives clocks for {len(chain_clocks)} chains, and the netlist has "
                             f"{len(chains)}")
        spares = [name for _, flops, _ in chains for name in flops if SPARE_FLOP.match(name)]
        spare_clocks = clock_ports(netlist, library, spares)
        wrong = []
        for (index, flops, _), clock in zip(chains, chain_clocks):
            own = [name for name in flops if SPARE_FLOP.match(name)]
            print(f"chain {index:2d} on {clock}: {len(flops)} flops, {len(own)} spare")
            wrong += [f"{name} on {spare_clocks[name]} in chain {index} of {clock}" for name in own
                      if spare_clocks[name] != clock]
        if wrong:
            return False, f"{len(wrong)} spare flops in a chain of another clock: {'; '.join(wrong[:3])}"

        # The kit's models are written for RVT only, so every cell is simulated as its RVT twin.
        # Taps, fill and decaps have no pins and are left out.
        model_dir = os.path.join(args.platform, "verilog", "stdcell")
        model_files = [os.path.join(model_dir, name) for name in MODEL_FILES]
        modelled = set()
        for path in model_files + args.models:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
        physical = {name for name, record in library.items() if is_physical(record)}
        used = {CELL_SUFFIX.sub("_ASAP7_75t_R", master) for master, _ in netlist.instances.values()
                if master not in physical}
        missing = sorted(used - modelled)
        if missing:
            raise CheckError(f"{len(missing)} masters have no model, such as {missing[0]}")
        text = EMPTY_INSTANCE.sub(lambda m: "" if m.group(1) in physical else m.group(0), open(args.netlist).read())
        copy = os.path.join(args.out, "netlist.v")
        with open(copy, "w") as handle:
            handle.write(OTHER_VT.sub("_ASAP7_75t_R", text))

        with open(os.path.join(args.out, "chains.svh"), "w") as handle:
            handle.write(f"// Written by scripts/scan_chains.py from {args.netlist}\n")
            handle.write(f"localparam int CHAINS = {len(chains)};\n")
            handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(f)) for _, f, _ in chains) + "};\n")
            handle.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(p) for _, _, p in chains) + "};\n")
        with open(os.path.join(args.out, "chains.csv"), "w") as handle:
            handle.write("chain,flops,inverted,first,last,spares\n")
            for index, flops, parity in chains:
                spares_in = sum(1 for name in flops if SPARE_FLOP.match(name))
                handle.write(f"{index},{len(flops)},{parity},{flops[0]},{flops[-1]},{spares_in}\n")
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
            for path in model_files + args.models + [copy, args.bench]:
                handle.write(os.path.abspath(path) + "\n")

        lengths = [len(f) for _, f, _ in chains]
        return True, (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
                      f"{len(spares)} spare flops each in a chain of its own clock, traced in {args.netlist}")

    return run("scan chains traced", check)


if __name__ == "__main__":
    sys.exit(main())
