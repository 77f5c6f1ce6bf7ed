module vet_engine (a, b, y);
  input a;
  input b;
  output y;
  wire [2:0] n;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n[0]));
  INVx2_ASAP7_75t_SL u_inv (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_L u_buf (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_out (.A(n[2]), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
