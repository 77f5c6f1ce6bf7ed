module vet_engine (clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [2:0] d;
  output [2:0] q;
  wire gated_clock;
  wire buffered_clock;
  ICGx4_ASAP7_75t_L u_gate (.CLK(clk_core), .ENA(enable), .SE(1'b0), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_L u_buffer (.A(gated_clock), .Y(buffered_clock));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(buffered_clock), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk_core), .D(d[1]), .QN(q[1]));
  SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(clk_core), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(q[2]));
endmodule
