#!/usr/bin/env python3
"""Writes the proof that the input stage holds no head bundle outside pass-through mode.

The issue stage's head pop reads 'mode == MODE_PASS && !squash_valid'. With the mode term
stuck at 1 (a mutant of the sign-off draw) the pop could only differ where a head bundle is
held in another mode, so the invariant below shows that the mutant changes no output. The
proof runs k-induction on the issue stage and the input stage together, with every other input
free, from reset. The issue stage is copied with its mode brought out as a port. --bad writes a
faulty copy in which the input stage accepts bundles in any mode, on which the proof must fail.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", required=True)
parser.add_argument("--bad", action="store_true")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

issue = open(os.path.join(args.rtl, "tekoa_issue.sv")).read()
header = re.search(r"module tekoa_issue\b.*?\(\n", issue, re.S)
accept = "assign accept_en = mode == MODE_PASS && !drop_next;"
if not header or accept not in issue or "endmodule" not in issue:
    sys.exit("issue_head: rtl/tekoa_issue.sv no longer has the lines this proof is written against")
issue = issue[:header.end()] + "  output logic mode_is_pass,\n" + issue[header.end():]
issue = issue.replace("endmodule", "  assign mode_is_pass = mode == MODE_PASS;\n\nendmodule", 1)
if args.bad:
    issue = issue.replace(accept, "assign accept_en = !drop_next;")
open(os.path.join(args.out, "tekoa_issue.sv"), "w").write(issue)

# Wrapper: the issue stage's own outputs and the signals to the input stage are wires, the rest
# are free inputs.
ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", issue[:issue.index(");")])
inner = {"head_valid", "head_pop", "accept_en", "ready_allow", "pass_flush"}
inputs = ["  input logic clk", "  input logic rst", "  input logic scan_en"]
inputs += [f"  input logic {width or ''} {name}" for kind, width, name in ports
           if kind == "input" and name not in inner and name not in ("clk", "rst", "scan_en")]
inputs += ["  input logic pd_valid", "  input logic [PC_W-1:0] pd_pc", "  input logic [SLOTS*SLOT_W-1:0] pd_slot"]
wires = [f"  logic {width or ''} {name};" for kind, width, name in ports if kind == "output" or name in inner]
wires += ["  logic pd_ready;", "  logic [PC_W-1:0] head_pc;", "  logic [SLOTS*SLOT_W-1:0] head_slot;"]
connections = ", ".join(f".{name}({name})" for _, _, name in ports)
wrapper = f"""module issue_head
  import tekoa_pkg::*;
(
{("," + chr(10)).join(inputs)}
);
{chr(10).join(wires)}

  tekoa_issue u_issue ({connections});
  tekoa_input_stage u_input (.clk(clk), .rst(rst), .scan_en(scan_en), .pd_valid(pd_valid), .pd_pc(pd_pc),
    .pd_slot(pd_slot), .pd_ready(pd_ready), .accept_en(accept_en), .flush(pass_flush),
    .ready_allow(ready_allow), .head_valid(head_valid), .head_pc(head_pc), .head_slot(head_slot),
    .head_pop(head_pop));

  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (rst);
  always @(*) if (started) assert (mode_is_pass || !head_valid);
endmodule
"""
open(os.path.join(args.out, "issue_head.sv"), "w").write(wrapper)

rtl = os.path.abspath(args.rtl)
models = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "tb", "models"))
sources = [f"{rtl}/tekoa_pkg.sv", f"{models}/ICGx2_ASAP7_75t_L.v", f"{rtl}/tekoa_clock_gate.sv",
           f"{rtl}/tekoa_input_stage.sv", "tekoa_issue.sv", "issue_head.sv"]
names = " ".join(os.path.basename(source) for source in sources)
# The faulty copy is searched from reset, so that its failure is a real trace and not an
# induction step that no reachable state takes.
mode = "mode bmc\ndepth 12" if args.bad else "mode prove\ndepth 4"
job = f"""[options]
{mode}
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top issue_head {names}
prep -top issue_head

[files]
{chr(10).join(source if source.startswith("/") else os.path.join(os.path.abspath(args.out), source) for source in sources)}
"""
open(os.path.join(args.out, "issue_head.sby"), "w").write(job)
print(f"issue_head: proof written to {args.out}{' (faulty copy)' if args.bad else ''}")
