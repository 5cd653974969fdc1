// Control outputs of the RTL in four states, from an unknown start through both resets
`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_PERIOD = 909;
  localparam int APB_PERIOD = 10000;
  // Both resets are held for their minimum length, 4 apb_pclk periods.
  localparam int RESET_LENGTH = 4 * APB_PERIOD;
  localparam int IDLE_CYCLES = 200;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire pd_ready;
  wire pd_redirect_valid;
  wire dq_valid;

  tekoa_lb dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pd_valid             (1'b0),
    .pd_ready             (pd_ready),
    .pd_pc                ('0),
    .pd_slot              ('0),
    .pd_redirect_valid    (pd_redirect_valid),
    .pd_redirect_pc       (),
    .dq_valid             (dq_valid),
    .dq_pc                (),
    .dq_tag               (),
    .dq_lane_slot         (),
    .dq_lane_iter         (),
    .dq_lane_offset       (),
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
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             ()
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // Checks start once both resets have been held for their minimum length.
  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  task automatic sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      if (unknown < 5) $display("%0t ps: %s is %b", $time, name, value);
      unknown++;
    end
  endtask

  always @(negedge clk) if (checking) begin
    sample("pd_ready", pd_ready);
    sample("pd_redirect_valid", pd_redirect_valid);
    sample("dq_valid", dq_valid);
  end

  always @(negedge apb_pclk) if (checking) begin
    sample("apb_pready", apb_pready);
    sample("apb_pslverr", apb_pslverr);
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    #(RESET_LENGTH);
    checking = 1'b1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // Idle, then one access of each kind
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_transfer(1'b0, 12'h008, '0);
    apb_transfer(1'b1, 12'h000, 32'h7);
    apb_transfer(1'b0, 12'h000, '0);
    repeat (IDLE_CYCLES) @(posedge clk);

    if (unknown != 0) begin
      $display("FAIL xprop: %0d of %0d samples of the control outputs were unknown after both resets", unknown, samples);
      $fatal(1, "control output unknown after reset");
    end
    $display("PASS xprop: %0d samples of pd_ready, pd_redirect_valid, dq_valid, apb_pready and apb_pslverr, none unknown, from %0d ns of reset on",
             samples, RESET_LENGTH / 1000);
    $finish;
  end

endmodule
