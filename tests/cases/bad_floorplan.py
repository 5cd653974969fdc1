#!/usr/bin/env python3
"""Copies of the floorplan and placed DEFs with one known fault for each floorplan check."""
import re
import sys

floorplan_source, floorplan_target, source, target = sys.argv[1:5]
faults = []

# The top rows of the floorplan taken away, so the core shrinks and fills beyond its target
text = open(floorplan_source).read()
rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)
top = sorted({int(y) for y in rows})[-20:]
text = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", lambda m: "" if int(m.group(1)) in top else m.group(0), text, flags=re.M)
open(floorplan_target, "w").write(text)
faults.append("utilization")

text = open(source).read()

# A body macro of a west column turned to R0, so its pins leave the channel
match = re.search(r"^(\s+- \S+ fakeram_32x46 \+ FIXED \( \d+ \d+ \) )FN ;", text, re.M)
text = text[:match.start()] + match.group(1) + "N ;" + text[match.end():]
faults.append("macro orientation")

# A cell moved into the first channel blockage
blockage = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
x, y = int(blockage.group(1)) + 500, int(blockage.group(2)) + 2700
match = re.search(r"^(\s+- \S+ INVx\w+ \+ PLACED \( )\d+ \d+( \) \w+ ;)", text, re.M)
text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(2)}" + text[match.end():]
faults.append("keep-outs")

# A predecode pin on the south edge
match = re.search(r"(- pd_valid \+ NET .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)( \))", text, re.S)
text = text[:match.start()] + match.group(1) + "120" + match.group(3) + text[match.end():]
faults.append("pin sides")

# The scan input of the first chain cut off
text = re.sub(r"^(\s+- scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ SI \)", r"\1", text, count=1, flags=re.M)
faults.append("scan chains")

# A spare flop of the apb_pclk chain moved onto a clk net
nets_start = text.index("\nNETS ")
pins_of = {}
net_of = {}
for statement in re.finditer(r"^\s+- (\S+)([^;]*?)(?: \+ [^;]*)?;", text[nets_start:], re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", statement.group(2))
    pins_of[statement.group(1)] = pins
    for pin in pins:
        net_of[pin] = statement.group(1)
masters = dict(re.findall(r"^\s+- (\S+) (\S+) ", text[:nets_start], re.M))


def clock_port(inst):
    net = net_of.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        ports = [pin for owner, pin in pins_of[net] if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [owner for owner, pin in pins_of[net] if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None
        net = net_of.get((drivers[0], "CLK" if masters[drivers[0]].startswith("ICG") else "A"))
    return None


spare_clocks = {name: clock_port(name) for name in sorted(masters) if re.match(r"spare_\d+_\d+_flop\d+$", name)}
moved = next((name for name, clock in spare_clocks.items() if clock == "apb_pclk"), None)
onto = next((name for name, clock in spare_clocks.items() if clock == "clk"), None)
if moved is None or onto is None:
    sys.exit("bad_floorplan: the placed layout needs spare flops on both clocks")
pin = f" ( {moved} CLK )"
text = text[:text.index(pin)] + text[text.index(pin) + len(pin):]
head = re.compile(rf"^\s+- {re.escape(net_of[(onto, 'CLK')])}(?= )", re.M).search(text, text.index("\nNETS ")).end()
text = text[:head] + pin + text[head:]
faults.append("spare flops")

# A signal net given a wire on M8
match = re.search(r"^(\s+- (\S+) \( PIN \S+ \)[^;]*?)( \+ USE SIGNAL ;)", text, re.M)
wire = " + ROUTED M8 ( 1000 1000 ) ( 2000 * )"
text = text[:match.start()] + match.group(1) + wire + match.group(3) + text[match.end():]
faults.append("routing layers")

open(target, "w").write(text)
print("\n".join(faults))
