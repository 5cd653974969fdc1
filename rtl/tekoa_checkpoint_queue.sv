// Checkpoint queue: one entry in flops for each bundle tag, read back by a squash
module tekoa_checkpoint_queue
  import tekoa_pkg::*;
#(
  parameter int WIDTH = 94
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             write,
  input  logic [TAG_W-1:0] write_tag,
  input  logic [WIDTH-1:0] write_data,

  input  logic [TAG_W-1:0] read_tag,
  output logic [WIDTH-1:0] read_data,

  // Replay flag and loop slot of every entry
  output logic [TAGS*(LOOP_SLOT_W+1)-1:0] slots
);

  localparam int SLOT_LSB = TRIP_W + SEQ_SLOT_LSB;

  logic [WIDTH-1:0] entry [TAGS];

  for (genvar t = 0; t < TAGS; t++) begin : g_entry
    logic entry_clk;

    tekoa_clock_gate u_gate (
      .clk      (clk),
      .enable   (write && write_tag == TAG_W'(t)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[t] = value;
    assign slots[t*(LOOP_SLOT_W+1) +: LOOP_SLOT_W+1] = {value[WIDTH-1], value[SLOT_LSB +: LOOP_SLOT_W]};
  end

  assign read_data = entry[read_tag];

endmodule
