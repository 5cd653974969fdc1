`timescale 1ns/1ps
// Directed testbench of tekoa_lb at 8 lanes
module tekoa_lb_directed_lanes8_tb;

  localparam int LANES = 8;

  `include "tekoa_lb_directed.svh"
  `include "tekoa_lb_directed_runs.svh"

  tekoa_lb #(.LANES(LANES)) dut (.*);

endmodule
