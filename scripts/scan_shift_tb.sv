// Scan shift through every chain of the layout netlist
`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[c]) if (LENGTH[c] > result) result = LENGTH[c];
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: both clocks at 100 MHz, scan_en held at 1, every other input at 0.
  tekoa_lb dut (
    .clk                  (clk),
    .apb_pclk             (clk),
    .rst_n                (1'b0),
    .apb_presetn          (1'b0),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .pd_valid             (1'b0),
    .pd_pc                ('0),
    .pd_slot              ('0),
    .dq_credit            (1'b0),
    .be_squash_valid      (1'b0),
    .be_squash_tag        ('0),
    .be_squash_redirect   (1'b0),
    .be_retire_valid      (1'b0),
    .be_retire_tag        ('0),
    .be_branch_valid      (1'b0),
    .be_branch_pc         ('0),
    .be_branch_taken_count('0),
    .be_branch_exit       (1'b0),
    .apb_psel             (1'b0),
    .apb_penable          (1'b0),
    .apb_pwrite           (1'b0),
    .apb_paddr            ('0),
    .apb_pwdata           ('0),
    .pd_ready             (),
    .pd_redirect_valid    (),
    .pd_redirect_pc       (),
    .dq_valid             (),
    .dq_pc                (),
    .dq_tag               (),
    .dq_lane_slot         (),
    .dq_lane_iter         (),
    .dq_lane_offset       (),
    .apb_prdata           (),
    .apb_pready           (),
    .apb_pslverr          ()
  );

  always #(PERIOD / 2) clk = ~clk;

  // Random pattern, one bit a chain a cycle
  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int failed;
    int flops;

    void'($urandom(20261224));
    foreach (pattern[c, k]) pattern[c][k] = 1'($urandom);

    // The bit driven before edge k is at the chain's end after edge k + LENGTH - 1.
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c] - 1) begin
          logic expected;
          expected = pattern[c][k - LENGTH[c] + 1] ^ INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 3)
              $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b",
                       c, k - LENGTH[c] + 1, scan_out[c], k, expected);
            errors[c]++;
          end
        end
      end
      @(negedge clk);
    end

    failed = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d flops, %s, %4d bits compared, %0d wrong", c, LENGTH[c],
               INVERTED[c] ? "inverting" : "in phase", compared[c], errors[c]);
      if (errors[c] != 0 || compared[c] < LENGTH[c]) failed++;
      flops += LENGTH[c];
    end
    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains lost or changed bits", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("PASS scan shift: %0d chains, %0d flops, each loaded and unloaded with its own pattern in %0d cycles",
             CHAINS, flops, CYCLES);
    $finish;
  end

endmodule
