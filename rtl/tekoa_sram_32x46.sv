// Body store macro, 32 words of 46 bits
//
// The macro's clock is gated on its own chip enable, because the kit's SRAM takes its clock
// energy at every edge, enabled or not. The gate latches the enable while the clock is low,
// so the enable must come from a register of the same clock, as the body store's does.
module tekoa_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic ram_clk;

  tekoa_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_32x46 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
