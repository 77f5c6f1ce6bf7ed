module vet_engine (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clock;
  ICGx4_ASAP7_75t_L u_gate (.CLK(clk_core), .ENA(enable), .SE(1'b0), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(gated_clock), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (gated_clock, d[1], q[1]);
endmodule
