// Pass-through path from the head of the input queue to the output stage.
// A bundle is issued from the head in one part, or in two when it holds more valid slots than
// there are lanes; each part then carries its valid slots packed into lanes from lane 0. Issued
// parts go through two stages that never stall (x1, x2); the loop tracker works beside them.
module tekoa_pass_pack
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    head_valid,
  input  logic [PC_W-1:0]         head_pc,
  input  logic [SLOTS*SLOT_W-1:0] head_slot,
  output logic                    head_nonempty,
  output logic                    head_last,

  input  logic                    issue,
  input  logic [TAG_W-1:0]        issue_tag,
  input  logic                    flush,

  output logic                    x1_valid,
  output logic [TAG_W-1:0]        x1_tag,
  output logic [PC_W-1:6]         x1_block,
  output logic [3:0]              x1_first,
  output logic                    x1_last,

  output logic                    x2_valid,
  output logic [TAG_W-1:0]        x2_tag,
  output logic [PC_W-1:0]         x2_pc,
  output logic [3:0]              x2_base,
  output logic                    x2_last,
  output logic [LANES*SLOT_W-1:0] x2_lane_slot,
  output logic [LANES*6-1:0]      x2_lane_offset
);

  // Head analysis
  logic [SLOTS-1:0] slot_valid;
  logic [3:0]       first_slot;
  logic [4:0]       valid_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) slot_valid[s] = head_slot[s*SLOT_W + F_VALID];
  end

  always_comb begin
    first_slot = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s]) first_slot = 4'(s);
    end
  end

  always_comb begin
    valid_count = '0;
    for (int s = 0; s < SLOTS; s++) valid_count = valid_count + 5'(slot_valid[s]);
  end

  assign head_nonempty = head_valid & |slot_valid;

  // Second part of a bundle that does not fit the lanes
  logic       second_part;
  logic       two_parts;
  logic [3:0] head_base;
  logic [3:0] head_first;

  always_comb begin
    if (LANES >= SLOTS) begin
      two_parts = 1'b0;
      head_base = 4'd0;
      head_first = first_slot;
    end else begin
      two_parts = valid_count > 5'(LANES);
      head_base = second_part ? 4'(5'(first_slot) + 5'(LANES)) : first_slot;
      head_first = head_base;
    end
  end

  assign head_last = ~two_parts | second_part;

  always_ff @(posedge clk) begin
    if (rst || flush) second_part <= 1'b0;
    else if (issue) second_part <= ~head_last;
  end

  // Stage x1
  logic [SLOTS*SLOT_W-1:0] x1_slot;
  logic [PC_W-1:0]         x1_pc;
  logic [3:0]              x1_base;
  logic                    x1_clk;

  always_ff @(posedge clk) begin
    if (rst || flush) x1_valid <= 1'b0;
    else x1_valid <= issue;
  end

  tekoa_clock_gate u_gate_x1 (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    x1_tag <= issue_tag;
    x1_pc <= head_pc;
    x1_base <= head_base;
    x1_first <= head_first;
    x1_last <= head_last;
    x1_slot <= head_slot;
  end

  assign x1_block = x1_pc[PC_W-1:6];

  // Lane packing
  logic [LANES*SLOT_W-1:0] packed_slot;
  logic [LANES*6-1:0]      packed_offset;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (LANES >= SLOTS) begin
        packed_slot[j*SLOT_W +: SLOT_W] = x1_slot[j*SLOT_W +: SLOT_W];
        packed_offset[j*6 +: 6] = 6'(j);
      end else begin
        packed_offset[j*6 +: 6] = 6'(x1_base) + 6'(j);
        if (int'(x1_base) + j < SLOTS) begin
          packed_slot[j*SLOT_W +: SLOT_W] = x1_slot[(int'(x1_base) + j)*SLOT_W +: SLOT_W];
        end else begin
          packed_slot[j*SLOT_W +: SLOT_W] = '0;
        end
      end
    end
  end

  // Stage x2
  logic x2_clk;

  always_ff @(posedge clk) begin
    if (rst || flush) x2_valid <= 1'b0;
    else x2_valid <= x1_valid;
  end

  tekoa_clock_gate u_gate_x2 (
    .clk      (clk),
    .enable   (x1_valid),
    .scan_en  (scan_en),
    .gated_clk(x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    x2_tag <= x1_tag;
    x2_pc <= x1_pc;
    x2_base <= x1_base;
    x2_last <= x1_last;
    x2_lane_slot <= packed_slot;
    x2_lane_offset <= packed_offset;
  end

endmodule
