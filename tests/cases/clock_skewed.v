module sme (clk, hclk, d, q, hq);
  input clk;
  input hclk;
  input d;
  output q;
  output hq;

  wire [24:0] tap;
  wire n1;

  // ONE FLOP AT THE ROOT
  DFFHQNx1_ASAP7_75t_R u_near (.CLK(clk), .D(d), .QN(n1));

  // ONE FLOP BEHIND 24 SMALL BUFFERS
  BUFx2_ASAP7_75t_R u_b0 (.A(clk), .Y(tap[0]));
  BUFx2_ASAP7_75t_R u_b1 (.A(tap[0]), .Y(tap[1]));
  BUFx2_ASAP7_75t_R u_b2 (.A(tap[1]), .Y(tap[2]));
  BUFx2_ASAP7_75t_R u_b3 (.A(tap[2]), .Y(tap[3]));
  BUFx2_ASAP7_75t_R u_b4 (.A(tap[3]), .Y(tap[4]));
  BUFx2_ASAP7_75t_R u_b5 (.A(tap[4]), .Y(tap[5]));
  BUFx2_ASAP7_75t_R u_b6 (.A(tap[5]), .Y(tap[6]));
  BUFx2_ASAP7_75t_R u_b7 (.A(tap[6]), .Y(tap[7]));
  BUFx2_ASAP7_75t_R u_b8 (.A(tap[7]), .Y(tap[8]));
  BUFx2_ASAP7_75t_R u_b9 (.A(tap[8]), .Y(tap[9]));
  BUFx2_ASAP7_75t_R u_b10 (.A(tap[9]), .Y(tap[10]));
  BUFx2_ASAP7_75t_R u_b11 (.A(tap[10]), .Y(tap[11]));
  BUFx2_ASAP7_75t_R u_b12 (.A(tap[11]), .Y(tap[12]));
  BUFx2_ASAP7_75t_R u_b13 (.A(tap[12]), .Y(tap[13]));
  BUFx2_ASAP7_75t_R u_b14 (.A(tap[13]), .Y(tap[14]));
  BUFx2_ASAP7_75t_R u_b15 (.A(tap[14]), .Y(tap[15]));
  BUFx2_ASAP7_75t_R u_b16 (.A(tap[15]), .Y(tap[16]));
  BUFx2_ASAP7_75t_R u_b17 (.A(tap[16]), .Y(tap[17]));
  BUFx2_ASAP7_75t_R u_b18 (.A(tap[17]), .Y(tap[18]));
  BUFx2_ASAP7_75t_R u_b19 (.A(tap[18]), .Y(tap[19]));
  BUFx2_ASAP7_75t_R u_b20 (.A(tap[19]), .Y(tap[20]));
  BUFx2_ASAP7_75t_R u_b21 (.A(tap[20]), .Y(tap[21]));
  BUFx2_ASAP7_75t_R u_b22 (.A(tap[21]), .Y(tap[22]));
  BUFx2_ASAP7_75t_R u_b23 (.A(tap[22]), .Y(tap[23]));
  DFFHQNx1_ASAP7_75t_R u_far (.CLK(tap[23]), .D(n1), .QN(q));

  // FABRIC FLOP, BALANCED
  DFFHQNx1_ASAP7_75t_R u_fabric (.CLK(hclk), .D(d), .QN(hq));
endmodule
