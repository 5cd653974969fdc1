#!/usr/bin/env python3
"""Writes the proof that no lane ever selects copy B of body-store bank 15.

Copy B of bank 15 drives source 31 of the crossbar, and its data reaches a lane only through
that lane's e2_select[31], in a cycle where e2_valid clocks the e3 register. We show by
k-induction from reset that e2_valid never comes with e2_select[31] in any lane, so holding the
macro's clock gate shut (a mutant of the sign-off draw) changes no output. The proof takes the
issue stage, the checkpoint queue and the replay engine, with the body store replaced by a stub
whose read data is free. Every other input is free, except that scan_en is 0 and a squash names
a tag whose checkpoint was written since reset (the interface allows a squash of outstanding
bundles only). Helper invariants carry the bound offset <= length - 1 through the sequencer and
the checkpoint entries and tie the lane constants to the loaded length. The path from the macro
to e2_select[31] and on to the e3 register is not part of the proof, so its lines are checked
as text. --bad writes a faulty lane select that wraps one position early, so that lane 15 can
read index 15 of copy B.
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
    sys.exit(f"bank15_copy_b: {os.path.join(args.rtl, name)} no longer has the lines this proof is written against")


# Lines the argument rests on
store = source("tekoa_body_store.sv")
copy_b = re.search(r"tekoa_sram_32x46 u_copy_b \(.*?\);", store, re.S)
store_header = re.search(r"module tekoa_body_store\b.*?\n\);\n", store, re.S)
if not copy_b or not store_header or ".read_data    (read_data[(BANKS+b)*SLOT_W +: SLOT_W])" not in copy_b.group(0):
    refuse("tekoa_body_store.sv")

crossbar = source("tekoa_crossbar.sv")
gather = "gathered = gathered | (read_data[k*SLOT_W +: SLOT_W] & {SLOT_W{e2_select[k]}});"
capture = "e3_slot <= gathered & ~(SLOT_W'(e2_last) << F_TAKEN);"
e3_gate = re.search(r"tekoa_clock_gate u_e3_gate \(.*?\);", crossbar, re.S)
if (gather not in crossbar or capture not in crossbar or len(re.findall(r"\bread_data\b", crossbar)) != 2
        or len(re.findall(r"\bgathered\b", crossbar)) != 5
        or not e3_gate or ".enable    (e2_valid)" not in e3_gate.group(0)):
    refuse("tekoa_crossbar.sv")

replay = source("tekoa_replay.sv")
if len(re.findall(r"\(read_data\)", replay)) != 2 or "tekoa_body_store u_store (" not in replay:
    refuse("tekoa_replay.sv")

issue = source("tekoa_issue.sv")
if "module tekoa_issue" not in issue or ");" not in issue:
    refuse("tekoa_issue.sv")

# Faulty lane select
if args.bad:
    lanes = source("tekoa_lane_select.sv")
    table = "assign base_minus_length_table[j][length_m1_value] = 7'((j % LENGTH) - LENGTH);"
    if table not in lanes:
        refuse("tekoa_lane_select.sv")
    lanes = lanes.replace(table, table.replace("- LENGTH)", "- LENGTH + 1)"))
    open(os.path.join(args.out, "tekoa_lane_select.sv"), "w").write(lanes)

# Body store stub with free read data
stub = store_header.group(0) + """
  (* anyseq *) logic [2*BANKS*SLOT_W-1:0] free_read_data;

  assign read_data = free_read_data;

endmodule
"""
open(os.path.join(args.out, "tekoa_body_store.sv"), "w").write("// Body store stub for the proof\n" + stub)

# Wrapper
# The issue stage's outputs and the signals it takes from the replay engine and the checkpoint
# queue are wires, the rest of its inputs are free.
ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", issue[:issue.index(");")])
inner = {"seq_ready", "seq_state", "seq_final", "flush_count", "rp_valid", "rp_final",
         "checkpoint_read_data"}
inputs = [f"  input logic {width or ''} {name}" for kind, width, name in ports
          if kind == "input" and name not in inner]
inputs += ["  input logic cap_we", "  input logic [LOOP_SLOT_W-1:0] cap_slot", "  input logic [7:0] cap_index0",
           "  input logic [SLOTS-1:0] cap_mask", "  input logic [SLOTS*SLOT_W-1:0] cap_data"]
wires = [f"  logic {width or ''} {name};" for kind, width, name in ports if kind == "output" or name in inner]
connections = ", ".join(f".{name}({name})" for _, _, name in ports)
wrapper = f"""module bank15_copy_b
  import tekoa_pkg::*;
(
{("," + chr(10)).join(inputs)}
);
  localparam int LANES = 16;
  localparam int SOURCE = 2 * BANKS - 1;

{chr(10).join(wires)}

  tekoa_issue u_issue ({connections});

  tekoa_checkpoint_queue #(.WIDTH(CHECKPOINT_W)) u_checkpoint (.clk(clk), .scan_en(scan_en),
    .write(checkpoint_write), .write_tag(checkpoint_write_tag), .write_data(checkpoint_write_data),
    .read_tag(checkpoint_read_tag), .read_data(checkpoint_read_data), .slots());

  tekoa_replay #(.LANES(LANES)) u_replay (.clk(clk), .rst(rst), .scan_en(scan_en), .seq_load(seq_load),
    .seq_load_state(seq_load_state), .seq_load_pc(seq_load_pc), .seq_ready(seq_ready), .seq_state(seq_state),
    .seq_final(seq_final), .seq_step(seq_step), .seq_step_tag(seq_step_tag), .seq_stop(seq_stop),
    .flush(replay_flush), .flush_count(flush_count), .rp_valid(rp_valid), .rp_tag(), .rp_pc(),
    .rp_final(rp_final), .rp_exit_pc(), .rp_lane_slot(), .rp_lane_iter(), .rp_lane_offset(),
    .cap_we(cap_we), .cap_slot(cap_slot), .cap_index0(cap_index0), .cap_mask(cap_mask), .cap_data(cap_data));

  // Tags written since reset
  logic [TAGS-1:0] written;

  always @(posedge clk) begin
    if (rst) written <= '0;
    else if (checkpoint_write) written[checkpoint_write_tag] <= 1'b1;
  end

  // Environment
  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (rst);
  always @(*) assume (!scan_en);
  always @(*) if (squash_valid) assume (written[squash_tag]);

  // Checkpoint entries
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic [CHECKPOINT_W-1:0] entry;
    assign entry = u_checkpoint.entry[t];
    always @(*) if (started && written[t] && entry[CHECKPOINT_W-1])
      assert (entry[TRIP_W+SEQ_OFFSET_LSB +: OFFSET_W] <= entry[TRIP_W+SEQ_LENGTH_LSB +: 6]);
  end

  // Sequencer
  logic [5:0] length_m1;
  logic [OFFSET_W-1:0] offset;
  assign length_m1 = seq_state[SEQ_LENGTH_LSB +: 6];
  assign offset = seq_state[SEQ_OFFSET_LSB +: OFFSET_W];

  always @(*) if (started && seq_ready) begin
    assert (offset <= length_m1);
    assert (u_replay.u_sequencer.remainder == u_replay.u_sequencer.remainder_table[length_m1]);
    assert (u_replay.u_sequencer.remainder_minus_length
            == u_replay.u_sequencer.remainder_minus_length_table[length_m1]);
  end

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always @(*) if (started && seq_ready) begin
      assert (u_replay.u_lanes.base_minus_length[j] == u_replay.u_lanes.base_minus_length_table[j][length_m1]);
      assert (!(u_replay.u_lanes.lane_copy[j] && u_replay.u_lanes.lane_index[j][3:0] == 4'd15));
    end

    always @(*) if (started && u_replay.e1_valid)
      assert (!(u_replay.e1_lane_copy[j] && u_replay.e1_lane_index[j*6 +: 4] == 4'd15));

    // Copy B of bank 15 is never gathered
    always @(*) if (started && u_replay.u_crossbar.e2_valid)
      assert (!u_replay.u_crossbar.g_lane[j].e2_select[SOURCE]);
  end
endmodule
"""
open(os.path.join(args.out, "bank15_copy_b.sv"), "w").write(wrapper)

rtl = os.path.abspath(args.rtl)
models = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "tb", "models"))
lane_select = "tekoa_lane_select.sv" if args.bad else f"{rtl}/tekoa_lane_select.sv"
sources = [f"{rtl}/tekoa_pkg.sv", f"{models}/ICGx2_ASAP7_75t_L.v", f"{rtl}/tekoa_clock_gate.sv",
           f"{rtl}/tekoa_issue.sv", f"{rtl}/tekoa_checkpoint_queue.sv", f"{rtl}/tekoa_sequencer.sv",
           lane_select, f"{rtl}/tekoa_capture_writer.sv", f"{rtl}/tekoa_crossbar.sv",
           f"{rtl}/tekoa_replay.sv", "tekoa_body_store.sv", "bank15_copy_b.sv"]
names = " ".join(os.path.basename(source) for source in sources)
# The faulty copy is searched from reset, so that its failure is a real trace.
mode = "mode bmc\ndepth 20" if args.bad else "mode prove\ndepth 4"
job = f"""[options]
{mode}
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top bank15_copy_b {names}
prep -top bank15_copy_b

[files]
{chr(10).join(source if source.startswith("/") else os.path.join(os.path.abspath(args.out), source) for source in sources)}
"""
open(os.path.join(args.out, "bank15_copy_b.sby"), "w").write(job)
print(f"bank15_copy_b: proof written to {args.out}{' (faulty copy)' if args.bad else ''}")
