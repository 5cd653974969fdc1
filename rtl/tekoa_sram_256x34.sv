// 256 x 34 single-port SRAM, one predictor way
//
// The clock is gated on the chip enable that the macro samples at the same edge. In the
// predictor that enable is worked out in the cycle before the edge, and the gate latches it
// while the clock is low, so a lookup or a granted trainer write opens the gate in time.
module tekoa_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic ram_clk;

  tekoa_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_256x34 u_ram (
    .clk    (ram_clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule
