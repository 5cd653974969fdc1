// Iteration sequencer of the replay engine
//
// The sequencer holds the e0 state of the loop in replay: body index and iteration of
// lane 0, and the iterations left. Every step moves lane 0 on by LANES body positions,
// which is q = LANES div L whole iterations plus r = LANES mod L instructions, and the
// offset wraps at most once. We look q and r up by length as the state is loaded, so
// the step itself is a few narrow adds and a select on the offset carry.

module tekoa_sequencer
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   load,
  input  logic [SEQ_STATE_W-1:0] load_state,
  input  logic [PC_W-1:0]        load_pc,
  input  logic                   step,
  input  logic                   stop,

  output logic                   ready,
  output logic [SEQ_STATE_W-1:0] state,
  output logic                   last_bundle,
  output logic [PC_W-1:0]        start_pc
);

  localparam int LENGTHS = 64;

  // Loaded state
  logic [LOOP_SLOT_W-1:0] load_slot;
  logic [5:0]             load_length_m1;
  logic [OFFSET_W-1:0]    load_offset;
  logic [ITER_W-1:0]      load_iteration;
  logic [TRIP_W-1:0]      load_remaining;

  assign {load_slot, load_length_m1, load_offset, load_iteration, load_remaining} = load_state;

  // Step constants by body length
  logic [4:0] quotient_table [LENGTHS];
  logic [4:0] remainder_table [LENGTHS];
  logic [6:0] remainder_minus_length_table [LENGTHS];

  for (genvar length_m1 = 0; length_m1 < LENGTHS; length_m1++) begin : g_length
    localparam int LENGTH = length_m1 + 1;
    assign quotient_table[length_m1] = 5'(LANES / LENGTH);
    assign remainder_table[length_m1] = 5'(LANES % LENGTH);
    assign remainder_minus_length_table[length_m1] = 7'((LANES % LENGTH) - LENGTH);
  end

  // Loop constants
  logic                   constant_clk;
  logic [LOOP_SLOT_W-1:0] slot;
  logic [5:0]             length_m1;
  logic [4:0]             quotient;
  logic [4:0]             remainder;
  logic [6:0]             remainder_minus_length;

  tekoa_clock_gate u_constant_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    slot <= load_slot;
    length_m1 <= load_length_m1;
    start_pc <= load_pc;
    quotient <= quotient_table[load_length_m1];
    remainder <= remainder_table[load_length_m1];
    remainder_minus_length <= remainder_minus_length_table[load_length_m1];
  end

  // Running state
  logic                state_clk;
  logic [OFFSET_W-1:0] offset;
  logic [ITER_W-1:0]   iteration;
  logic [TRIP_W-1:0]   remaining;
  logic [OFFSET_W-1:0] next_offset;
  logic [ITER_W-1:0]   next_iteration;
  logic [TRIP_W-1:0]   next_remaining;

  tekoa_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (load | step),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      offset <= load_offset;
      iteration <= load_iteration;
      remaining <= load_remaining;
    end else begin
      offset <= next_offset;
      iteration <= next_iteration;
      remaining <= next_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (load) begin
      ready <= 1'b1;
    end else if (stop) begin
      ready <= 1'b0;
    end
  end

  assign state = {slot, length_m1, offset, iteration, remaining};

  // Next state
  // Both outcomes of the offset carry are formed in parallel and the carry picks one.
  logic [6:0] wrapped_offset;
  logic       wraps;

  assign wrapped_offset = {1'b0, offset} + remainder_minus_length;
  assign wraps = !wrapped_offset[6];

  assign next_offset = wraps ? wrapped_offset[5:0] : offset + OFFSET_W'(remainder);
  assign next_iteration = wraps ? iteration + ITER_W'(quotient) + 1'b1 : iteration + ITER_W'(quotient);
  assign next_remaining = wraps ? remaining - TRIP_W'(quotient) - 1'b1 : remaining - TRIP_W'(quotient);

  // Last bundle
  // The bundle is the last one when the iterations left are no more than this step's advance.
  logic few_left;
  logic within_quotient;
  logic within_quotient_plus_one;

  assign few_left = remaining[TRIP_W-1:5] == '0;
  assign within_quotient = few_left && remaining[4:0] <= quotient;
  assign within_quotient_plus_one = few_left && {1'b0, remaining[4:0]} <= {1'b0, quotient} + 6'd1;
  assign last_bundle = wraps ? within_quotient_plus_one : within_quotient;

endmodule
