// Replay engine: sequencer, body store and lane crossbar
//
// A step issues one bundle from the sequencer state (e0). The lane selects and the bank
// addresses are registered at e1, the macros read at e2 and the gathered lanes are
// registered at e3, where the output stage takes them. Capture writes use the same
// address registers and only come while nothing is being replayed.

module tekoa_replay
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Sequencer
  input  logic                      seq_load,
  input  logic [SEQ_STATE_W-1:0]    seq_load_state,
  input  logic [PC_W-1:0]           seq_load_pc,
  output logic                      seq_ready,
  output logic [SEQ_STATE_W-1:0]    seq_state,
  output logic                      seq_final,
  input  logic                      seq_step,
  input  logic [TAG_W-1:0]          seq_step_tag,
  input  logic                      seq_stop,

  // Flush of e1 to e3
  input  logic                      flush,
  output logic [2:0]                flush_count,

  // Bundle at e3
  output logic                      rp_valid,
  output logic [TAG_W-1:0]          rp_tag,
  output logic [PC_W-1:0]           rp_pc,
  output logic                      rp_final,
  output logic [PC_W-1:0]           rp_exit_pc,
  output logic [LANES*SLOT_W-1:0]   rp_lane_slot,
  output logic [LANES*ITER_W-1:0]   rp_lane_iter,
  output logic [LANES*OFFSET_W-1:0] rp_lane_offset,

  // Capture writes
  input  logic                      cap_we,
  input  logic [LOOP_SLOT_W-1:0]    cap_slot,
  input  logic [7:0]                cap_index0,
  input  logic [SLOTS-1:0]          cap_mask,
  input  logic [SLOTS*SLOT_W-1:0]   cap_data
);

  // Sequencer
  logic [PC_W-1:0] start_pc;

  tekoa_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (seq_load),
    .load_state  (seq_load_state),
    .load_pc     (seq_load_pc),
    .step        (seq_step),
    .stop        (seq_stop),
    .ready       (seq_ready),
    .state       (seq_state),
    .last_bundle (seq_final),
    .start_pc    (start_pc)
  );

  // Lane selects and read addresses
  logic [BANKS*5-1:0] read_address_a;
  logic [4:0]         read_address_b;
  logic               read_wrap;
  logic               e1_valid;
  logic [TAG_W-1:0]   e1_tag;
  logic               e1_last;
  logic [PC_W-1:0]    e1_pc;
  logic [5:0]         e1_length_m1;
  logic [LANES*6-1:0] e1_lane_index;
  logic [LANES-1:0]   e1_lane_copy;
  logic [LANES-1:0]   e1_lane_valid;
  logic [ITER_W-1:0]  e1_iteration;
  logic [LANES*5-1:0] e1_lane_ahead;

  tekoa_lane_select #(
    .LANES (LANES)
  ) u_lanes (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .load              (seq_load),
    .load_length_m1    (seq_load_state[SEQ_LENGTH_LSB +: 6]),
    .step              (seq_step),
    .step_tag          (seq_step_tag),
    .state             (seq_state),
    .last_bundle       (seq_final),
    .start_pc          (start_pc),
    .read_address_a    (read_address_a),
    .read_address_b    (read_address_b),
    .read_wrap         (read_wrap),
    .e1_valid          (e1_valid),
    .e1_tag            (e1_tag),
    .e1_last           (e1_last),
    .e1_pc             (e1_pc),
    .e1_length_m1      (e1_length_m1),
    .e1_iteration      (e1_iteration),
    .e1_lane_index     (e1_lane_index),
    .e1_lane_copy      (e1_lane_copy),
    .e1_lane_valid     (e1_lane_valid),
    .e1_lane_ahead     (e1_lane_ahead)
  );

  // Capture rotation
  logic [BANKS-1:0]        write_bank;
  logic [BANKS*2-1:0]      write_row;
  logic [BANKS*SLOT_W-1:0] write_data;

  // Rows count modulo 4, so the sign bits of the index are not needed.
  tekoa_capture_writer u_writer (
    .cap_index0 (cap_index0[5:0]),
    .cap_mask   (cap_mask),
    .cap_data   (cap_data),
    .bank_write (write_bank),
    .bank_row   (write_row),
    .bank_data  (write_data)
  );

  // Body store
  logic [2*BANKS*SLOT_W-1:0] read_data;

  tekoa_body_store u_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .read           (seq_step),
    .read_address_a (read_address_a),
    .read_address_b (read_address_b),
    .read_wrap      (read_wrap),
    .write          (cap_we),
    .write_slot     (cap_slot),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_data     (write_data),
    .read_data      (read_data)
  );

  // Crossbar
  logic e2_valid;

  tekoa_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk               (clk),
    .scan_en           (scan_en),
    .e1_valid          (e1_valid),
    .e1_lane_index     (e1_lane_index),
    .e1_lane_copy      (e1_lane_copy),
    .e1_last           (e1_last),
    .e1_lane_valid     (e1_lane_valid),
    .e1_iteration      (e1_iteration),
    .e1_lane_ahead     (e1_lane_ahead),
    .e2_valid          (e2_valid),
    .read_data         (read_data),
    .e3_lane_slot      (rp_lane_slot),
    .e3_lane_iteration (rp_lane_iter),
    .e3_lane_offset    (rp_lane_offset)
  );

  // Bundle fields, e2 and e3
  logic             e2_clk;
  logic             e3_clk;
  logic [TAG_W-1:0] e2_tag;
  logic             e2_last;
  logic [PC_W-1:0]  e2_pc;
  logic [5:0]       e2_length_m1;

  tekoa_clock_gate u_e2_gate (
    .clk       (clk),
    .enable    (e1_valid),
    .scan_en   (scan_en),
    .gated_clk (e2_clk)
  );

  tekoa_clock_gate u_e3_gate (
    .clk       (clk),
    .enable    (e2_valid),
    .scan_en   (scan_en),
    .gated_clk (e3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
      rp_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid && !flush;
      rp_valid <= e2_valid && !flush;
    end
  end

  always_ff @(posedge e2_clk) begin
    e2_tag <= e1_tag;
    e2_last <= e1_last;
    e2_pc <= e1_pc;
    e2_length_m1 <= e1_length_m1;
  end

  always_ff @(posedge e3_clk) begin
    rp_tag <= e2_tag;
    rp_final <= e2_last;
    rp_pc <= e2_pc;
    rp_exit_pc <= e2_pc + {39'd0, 7'(e2_length_m1) + 7'd1, 2'b00};
  end

  // Flushed bundles
  // The bundle in e3 still shows on rp_valid in the flush cycle and is counted here.
  assign flush_count = flush ? 3'(e1_valid) + 3'(e2_valid) + 3'(rp_valid) : 3'd0;

endmodule
