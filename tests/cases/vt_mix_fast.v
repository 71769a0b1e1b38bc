module sme (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  // REPAIRED PATH IN SLVT
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
  BUFx4_ASAP7_75t_SL u_buf0 (.A(n3), .Y(n4));

  // LVT AND RVT REST
  BUFx2_ASAP7_75t_L u_buf1 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u_inv2 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u_inv3 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n7), .QN(n8));
  INVx1_ASAP7_75t_R u_inv4 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u_buf2 (.A(n9), .Y(y));

  // PHYSICAL CELLS, NOT COUNTED
  TAPCELL_ASAP7_75t_R u_tap ();
  DECAPx2_ASAP7_75t_R u_decap ();
endmodule
