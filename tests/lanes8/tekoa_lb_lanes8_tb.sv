`timescale 1ns/1ps
// The testbench at 8 lanes, the bottom of the accepted range, for pass-through packing
module tekoa_lb_lanes8_tb;

  localparam int LANES = 8;

  `include "tekoa_lb_bench.svh"
  `include "tekoa_lb_runs.svh"

  tekoa_lb #(.LANES(LANES)) dut (.*);

endmodule
