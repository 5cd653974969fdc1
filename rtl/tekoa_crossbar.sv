// Lane crossbar of the replay engine, e1 to e3
//
// Each lane takes one of the 32 macro outputs (copy B after copy A, bank order within a
// copy). The choice is decoded to one-hot between e1 and e2, while the macros are being
// addressed, so after e2 the read data only passes an AND-OR gather on its way to the e3
// register. An invalid lane selects nothing and reads as an empty slot.

module tekoa_crossbar
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic                      e1_valid,
  input  logic [LANES*6-1:0]        e1_lane_index,
  input  logic [LANES-1:0]          e1_lane_copy,
  input  logic                      e1_last,
  input  logic [LANES-1:0]          e1_lane_valid,
  input  logic [ITER_W-1:0]         e1_iteration,
  input  logic [LANES*5-1:0]        e1_lane_ahead,

  input  logic                      e2_valid,
  input  logic [2*BANKS*SLOT_W-1:0] read_data,

  output logic [LANES*SLOT_W-1:0]   e3_lane_slot,
  output logic [LANES*6-1:0]        e3_lane_iteration,
  output logic [LANES*6-1:0]        e3_lane_offset
);

  localparam int SOURCES = 2 * BANKS;

  // Final back branch
  // In the last bundle of a loop the last valid lane holds the back branch of the last iteration.
  logic [LANES:0]   lane_valid;
  logic [LANES-1:0] lane_last;

  assign lane_valid = {1'b0, e1_lane_valid};
  assign lane_last = {LANES{e1_last}} & lane_valid[LANES-1:0] & ~lane_valid[LANES:1];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic               e2_clk;
    logic               e3_clk;
    logic [4:0]         source;
    logic [SOURCES-1:0] e2_select;
    logic               e2_last;
    logic [5:0]         e2_iteration;
    logic [5:0]         e2_offset;
    logic [SLOT_W-1:0]  gathered;
    logic [SLOT_W-1:0]  e3_slot;
    logic [5:0]         e3_iteration;
    logic [5:0]         e3_offset;

    // e2 selects
    assign source = {e1_lane_copy[j], e1_lane_index[j*6 +: 4]};

    tekoa_clock_gate u_e2_gate (
      .clk       (clk),
      .enable    (e1_valid),
      .scan_en   (scan_en),
      .gated_clk (e2_clk)
    );

    always_ff @(posedge e2_clk) begin
      for (int k = 0; k < SOURCES; k++) begin
        e2_select[k] <= e1_lane_valid[j] && source == 5'(k);
      end
      e2_last <= lane_last[j];
      e2_iteration <= e1_iteration + 6'(e1_lane_ahead[j*5 +: 5]);
      e2_offset <= e1_lane_index[j*6 +: 6];
    end

    // Gather
    always_comb begin
      gathered = '0;
      for (int k = 0; k < SOURCES; k++) begin
        gathered = gathered | (read_data[k*SLOT_W +: SLOT_W] & {SLOT_W{e2_select[k]}});
      end
    end

    // e3 registers
    // The loop's final back branch leaves as not taken.
    tekoa_clock_gate u_e3_gate (
      .clk       (clk),
      .enable    (e2_valid),
      .scan_en   (scan_en),
      .gated_clk (e3_clk)
    );

    always_ff @(posedge e3_clk) begin
      e3_slot <= gathered & ~(SLOT_W'(e2_last) << F_TAKEN);
      e3_iteration <= e2_iteration;
      e3_offset <= e2_offset;
    end

    assign e3_lane_slot[j*SLOT_W +: SLOT_W] = e3_slot;
    assign e3_lane_iteration[j*6 +: 6] = e3_iteration;
    assign e3_lane_offset[j*6 +: 6] = e3_offset;
  end

endmodule
