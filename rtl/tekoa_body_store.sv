// Body store, 16 banks in two copies
//
// Each bank has its address, control and write data registers beside its two macros, so
// the e1 edge loads them and the macros latch them at e2. A read takes copy A of every
// bank and copy B only when some lane runs past the body end. A capture write puts the
// same word into both copies. Reads and writes never come in the same cycle.

module tekoa_body_store
  import tekoa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      read,
  input  logic [BANKS*5-1:0]        read_address_a,
  input  logic [4:0]                read_address_b,
  input  logic                      read_wrap,

  input  logic                      write,
  input  logic [LOOP_SLOT_W-1:0]    write_slot,
  input  logic [BANKS-1:0]          write_bank,
  input  logic [BANKS*2-1:0]        write_row,
  input  logic [BANKS*SLOT_W-1:0]   write_data,

  output logic [2*BANKS*SLOT_W-1:0] read_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              address_clk;
    logic              data_clk;
    logic [4:0]        address_a;
    logic [4:0]        address_b;
    logic [SLOT_W-1:0] data;
    logic              enable_a;
    logic              enable_b;
    logic              write_enable;

    // Addresses
    tekoa_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (read | write),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (write) begin
        address_a <= {write_slot, write_row[b*2 +: 2]};
        address_b <= {write_slot, write_row[b*2 +: 2]};
      end else begin
        address_a <= read_address_a[b*5 +: 5];
        address_b <= read_address_b;
      end
    end

    // Write data
    tekoa_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= write_data[b*SLOT_W +: SLOT_W];
    end

    // Macro controls
    always_ff @(posedge clk) begin
      if (rst) begin
        enable_a <= 1'b0;
        enable_b <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        enable_a <= write ? write_bank[b] : read;
        enable_b <= write ? write_bank[b] : read && read_wrap;
        write_enable <= write && write_bank[b];
      end
    end

    tekoa_sram_32x46 u_copy_a (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (enable_a),
      .write_enable (write_enable),
      .address      (address_a),
      .write_data   (data),
      .read_data    (read_data[b*SLOT_W +: SLOT_W])
    );

    tekoa_sram_32x46 u_copy_b (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (enable_b),
      .write_enable (write_enable),
      .address      (address_b),
      .write_data   (data),
      .read_data    (read_data[(BANKS+b)*SLOT_W +: SLOT_W])
    );
  end

endmodule
