// Lane selection of the replay engine, e0 to e1
//
// Lane j of a bundle holds body position offset + j, which we split as offset + (j mod L)
// plus (j div L) whole iterations. The first sum passes the body end at most once, and
// then the lane reads the index past the end from copy B, where the first 16 indexes sit
// in row 0. Per-lane constants come from a table by length when a state is loaded. The
// row read from each bank of copy A depends only on the offset.

module tekoa_lane_select
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   load,
  input  logic [5:0]             load_length_m1,

  input  logic                   step,
  input  logic [TAG_W-1:0]       step_tag,
  input  logic [SEQ_STATE_W-1:0] state,
  input  logic                   last_bundle,
  input  logic [PC_W-1:0]        start_pc,

  output logic [BANKS*5-1:0]     read_address_a,
  output logic [4:0]             read_address_b,
  output logic                   read_wrap,

  output logic                   e1_valid,
  output logic [TAG_W-1:0]       e1_tag,
  output logic                   e1_last,
  output logic [PC_W-1:0]        e1_pc,
  output logic [5:0]             e1_length_m1,
  output logic [ITER_W-1:0]      e1_iteration,
  output logic [LANES*6-1:0]     e1_lane_index,
  output logic [LANES-1:0]       e1_lane_copy,
  output logic [LANES-1:0]       e1_lane_valid,
  output logic [LANES*5-1:0]     e1_lane_ahead
);

  localparam int LENGTHS = 64;

  logic [LOOP_SLOT_W-1:0] slot;
  logic [5:0]             length_m1;
  logic [OFFSET_W-1:0]    offset;
  logic [ITER_W-1:0]      iteration;
  logic [TRIP_W-1:0]      remaining;

  assign {slot, length_m1, offset, iteration, remaining} = state;

  // Lane constants by body length
  logic [3:0] base_table [LANES][LENGTHS];
  logic [6:0] base_minus_length_table [LANES][LENGTHS];
  logic [3:0] ahead_table [LANES][LENGTHS];
  logic [5:0] wrap_limit_table [LENGTHS];

  for (genvar length_m1_value = 0; length_m1_value < LENGTHS; length_m1_value++) begin : g_length
    localparam int LENGTH = length_m1_value + 1;
    localparam int WRAP_LIMIT = LENGTH > LANES ? LENGTH - LANES + 1 : 1;

    assign wrap_limit_table[length_m1_value] = 6'(WRAP_LIMIT);

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign base_table[j][length_m1_value] = 4'(j % LENGTH);
      assign base_minus_length_table[j][length_m1_value] = 7'((j % LENGTH) - LENGTH);
      assign ahead_table[j][length_m1_value] = 4'(j / LENGTH);
    end
  end

  logic       constant_clk;
  logic [3:0] base [LANES];
  logic [6:0] base_minus_length [LANES];
  logic [3:0] ahead [LANES];
  logic [5:0] wrap_limit;

  tekoa_clock_gate u_constant_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    wrap_limit <= wrap_limit_table[load_length_m1];
    for (int j = 0; j < LANES; j++) begin
      base[j] <= base_table[j][load_length_m1];
      base_minus_length[j] <= base_minus_length_table[j][load_length_m1];
      ahead[j] <= ahead_table[j][load_length_m1];
    end
  end

  // Read addresses
  // Bank b of copy A holds the position in offset to offset + 15 that is b modulo 16, and
  // copy B is read only at row 0.
  logic [BANKS-1:0] next_row;

  assign next_row = ~({BANKS{1'b1}} << offset[3:0]);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign read_address_a[b*5 +: 5] = {slot, offset[5:4] + 2'(next_row[b])};
  end

  assign read_address_b = {slot, 2'b00};

  assign read_wrap = offset >= wrap_limit;

  // Lanes
  logic [5:0]       lane_index [LANES];
  logic [LANES-1:0] lane_copy;
  logic [LANES-1:0] lane_valid;
  logic [4:0]       lane_ahead [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [5:0] position;
    logic [6:0] wrapped_position;
    logic       wraps;

    assign position = offset + 6'(base[j]);
    assign wrapped_position = {1'b0, offset} + base_minus_length[j];
    assign wraps = !wrapped_position[6];

    assign lane_index[j] = wraps ? wrapped_position[5:0] : position;
    assign lane_copy[j] = wraps;
    assign lane_ahead[j] = 5'(ahead[j]) + 5'(wraps);
    assign lane_valid[j] = wraps ? remaining > TRIP_W'(ahead[j]) + 1'b1 : remaining > TRIP_W'(ahead[j]);
  end

  // e1 registers
  logic e1_clk;

  tekoa_clock_gate u_e1_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (e1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= step;
    end
  end

  always_ff @(posedge e1_clk) begin
    e1_tag <= step_tag;
    e1_last <= last_bundle;
    e1_pc <= start_pc;
    e1_length_m1 <= length_m1;
    e1_iteration <= iteration;
    for (int j = 0; j < LANES; j++) begin
      e1_lane_index[j*6 +: 6] <= lane_index[j];
      e1_lane_copy[j] <= lane_copy[j];
      e1_lane_valid[j] <= lane_valid[j];
      e1_lane_ahead[j*5 +: 5] <= lane_ahead[j];
    end
  end

endmodule
