`timescale 1ns/1ps
// Sign-off testbench of tekoa_lb at the design's own lane count
module tekoa_lb_tb;

  localparam int LANES = 16;

  `include "tekoa_lb_bench.svh"
  `include "tekoa_lb_runs.svh"

  tekoa_lb dut (.*);

endmodule
