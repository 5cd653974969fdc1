#!/usr/bin/env python3
"""Writes the proof that the output stage's bundle registers may select on the unflushed replay valid.

Release 1.4's output stage selects replay or pass-through data for its bundle registers on the
flushed replay valid, so the registered squash reaches all of those bits through the select. The
current stage selects on rp_valid before the flush, and its clock gate keeps the flushed valids
as enable. The two selects differ only in a cycle where replay_flush kills a replay bundle, and
the issue stage raises pass_flush in every such cycle, so the gate is shut. The proof puts both
stages side by side on the same inputs, with the flushes taken from the issue stage and x2_valid
and rp_valid free, so it holds whether or not a pass-through and a replay bundle ever meet. We
show by k-induction from reset that the two have the same gate enable and gated clock and that
every output is equal in every cycle, so each bundle register takes the same value at every
gated edge. Registers without a reset stand for the same flops in both copies, so they are
assumed to power up alike. scan_en is held at 0. With it at 1 the gate is open and the copies
load different data in a flushed replay cycle, but in the layout those flops are scan flops,
which take scan_in in shift. The connections in tekoa_lb.sv that the wrapper stands for are
checked as text. --bad writes a faulty stage whose gate is enabled on the unflushed valid.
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


def source(name):
    return open(os.path.join(args.rtl, name)).read()


def refuse(name):
    sys.exit(f"output_select: {os.path.join(args.rtl, name)} no longer has the lines this proof is written against")


def ports(text):
    return re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", text[:text.index(");")])


# Connections in the top
top = source("tekoa_lb.sv")
output_instance = re.search(r"tekoa_output_stage #\(.*?\) u_output \((.*?)\);", top, re.S)
issue_instance = re.search(r"tekoa_issue u_issue \((.*?)\);", top, re.S)
if not output_instance or not issue_instance:
    refuse("tekoa_lb.sv")
connections = {
    output_instance.group(1): [r"\.pass_valid\s*\(x2_valid & ~pass_flush\)",
                               r"\.replay_valid\s*\(rp_valid & ~replay_flush\)",
                               r"\.replay_valid_raw\s*\(rp_valid\)"],
    issue_instance.group(1): [r"\.pass_flush\s*\(pass_flush\)", r"\.replay_flush\s*\(replay_flush\)"],
}
for text, patterns in connections.items():
    if not all(re.search(pattern, text) for pattern in patterns):
        refuse("tekoa_lb.sv")
if re.search(r"assign\s+(pass_flush|replay_flush)\b", top):
    refuse("tekoa_lb.sv")

# Stages under proof
here = os.path.dirname(os.path.abspath(__file__))
reference = open(os.path.join(here, "reference", "tekoa_output_stage.sv")).read()
reference = reference.replace("module tekoa_output_stage\n", "module tekoa_output_stage_reference\n", 1)
open(os.path.join(args.out, "tekoa_output_stage_reference.sv"), "w").write(reference)

stage = source("tekoa_output_stage.sv")
if "replay_valid_raw" not in [name for _, _, name in ports(stage)]:
    refuse("tekoa_output_stage.sv")
if args.bad:
    gate = re.search(r"tekoa_clock_gate u_gate_bundle \(.*?\);", stage, re.S)
    if not gate or ".enable   (bundle_next)" not in gate.group(0):
        refuse("tekoa_output_stage.sv")
    faulty = gate.group(0).replace(".enable   (bundle_next)", ".enable   (pass_valid | replay_valid_raw)")
    stage = stage.replace(gate.group(0), faulty)
    open(os.path.join(args.out, "tekoa_output_stage.sv"), "w").write(stage)

issue = source("tekoa_issue.sv")
if "module tekoa_issue" not in issue or ");" not in issue:
    refuse("tekoa_issue.sv")

# Wrapper
# The issue stage takes x2_valid, rp_valid and loaded as in the top, and its other inputs are
# free. The output stages' data inputs are free and shared.
shared = {"clk": "clk", "rst": "rst", "scan_en": "scan_en", "x2_valid": "x2_valid", "rp_valid": "rp_valid",
          "loaded": "reference_loaded"}
issue_ports = ports(issue)
stage_ports = ports(reference)
inputs = ["  input logic clk", "  input logic rst", "  input logic scan_en", "  input logic x2_valid",
          "  input logic rp_valid"]
inputs += [f"  input logic {width or ''} {name}" for kind, width, name in stage_ports
           if kind == "input" and name not in ("clk", "rst", "scan_en", "pass_valid", "replay_valid")]
inputs += [f"  input logic {width or ''} issue_{name}" for kind, width, name in issue_ports
           if kind == "input" and name not in shared]
wires = [f"  logic {width or ''} issue_{name};" for kind, width, name in issue_ports if kind == "output"]
outputs = [(width, name) for kind, width, name in stage_ports if kind == "output"]
for copy in ("reference", "current"):
    wires += [f"  logic {width or ''} {copy}_{name};" for width, name in outputs]
issue_connections = ", ".join(f".{name}({shared.get(name, 'issue_' + name)})" for _, _, name in issue_ports)


def stage_connections(copy):
    names = [name for _, _, name in stage_ports] + (["replay_valid_raw"] if copy == "current" else [])
    wiring = {"replay_valid_raw": "rp_valid"}
    wiring.update({name: f"{copy}_{name}" for _, name in outputs})
    return ", ".join(f".{name}({wiring.get(name, name)})" for name in names)


equal_outputs = chr(10).join(f"    assert (current_{name} == reference_{name});" for _, name in outputs)
equal_at_start = chr(10).join(f"    assume (current_{name} == reference_{name});" for _, name in outputs)
wrapper = f"""module output_select
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
{("," + chr(10)).join(inputs)}
);
{chr(10).join(wires)}
  logic pass_valid;
  logic replay_valid;

  tekoa_issue u_issue ({issue_connections});

  assign pass_valid = x2_valid & ~issue_pass_flush;
  assign replay_valid = rp_valid & ~issue_replay_flush;

  tekoa_output_stage_reference #(.LANES(LANES)) u_reference ({stage_connections("reference")});
  tekoa_output_stage #(.LANES(LANES)) u_current ({stage_connections("current")});

  // Environment
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (rst);
  always @(*) assume (!scan_en);

  // Same flops at power-up
  always @(*) if (!started) begin
{equal_at_start}
    assume (u_current.is_replay == u_reference.is_replay);
    assume (u_current.is_exit == u_reference.is_exit);
  end

  // Bundle gate
  always @(*) if (started) begin
    assert (u_current.bundle_next == u_reference.bundle_next);
    assert (u_current.bundle_clk == u_reference.bundle_clk);
  end

  // Outputs
  always @(*) if (started) begin
{equal_outputs}
  end
endmodule
"""
open(os.path.join(args.out, "output_select.sv"), "w").write(wrapper)

rtl = os.path.abspath(args.rtl)
models = os.path.abspath(os.path.join(here, "..", "..", "tb", "models"))
stage_file = "tekoa_output_stage.sv" if args.bad else f"{rtl}/tekoa_output_stage.sv"
sources = [f"{rtl}/tekoa_pkg.sv", f"{models}/ICGx2_ASAP7_75t_L.v", f"{rtl}/tekoa_clock_gate.sv",
           f"{rtl}/tekoa_issue.sv", "tekoa_output_stage_reference.sv", stage_file, "output_select.sv"]
names = " ".join(os.path.basename(source) for source in sources)
# The faulty copy is searched from reset, so that its failure is a real trace.
mode = "mode bmc\ndepth 12" if args.bad else "mode prove\ndepth 4"
job = f"""[options]
{mode}
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top output_select {names}
prep -top output_select

[files]
{chr(10).join(source if source.startswith("/") else os.path.join(os.path.abspath(args.out), source) for source in sources)}
"""
open(os.path.join(args.out, "output_select.sby"), "w").write(job)
print(f"output_select: proof written to {args.out}{' (faulty copy)' if args.bad else ''}")
