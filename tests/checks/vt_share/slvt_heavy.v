module vt_mix (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, q;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u_and (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_SL u_or (.A(n4), .B(b), .Y(n5));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n6), .QN(q));
  INVx2_ASAP7_75t_R u_inv1 (.A(q), .Y(y));
  BUFx4_ASAP7_75t_R u_buf1 (.A(clk), .Y());
  INVx1_ASAP7_75t_L u_inv2 (.A(b), .Y());
  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  FILLERxp5_ASAP7_75t_L u_fill0 ();
  DECAPx1_ASAP7_75t_SL u_decap0 ();
  fakeram7_64x28 u_ram (.clk(clk));
endmodule
