// A clock gate clone whose enable comes through one inverter: the fold must refuse it.
module top (input clk, input enable, input scan_en, input d, output q0, output q1);
  wire enable_n, gated, gated_clone;
  INVx1_ASAP7_75t_R u_inv (.A(enable), .Y(enable_n));
  ICGx2_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  ICGx2_ASAP7_75t_L \u_gate.u_icg_clone1  (.CLK(clk), .ENA(enable_n), .SE(scan_en), .GCLK(gated_clone));
  DFFHQNx1_ASAP7_75t_R u_q0 (.CLK(gated), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_q1 (.CLK(gated_clone), .D(d), .QN(q1));
endmodule
