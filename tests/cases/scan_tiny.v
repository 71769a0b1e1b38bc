module sme (clk, hclk, rst_n, ahb_hresetn, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input hclk;
  input rst_n;
  input ahb_hresetn;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input data_in;
  output data_out;

  wire core_reset_n, reset_meta, gated_clk, request, request_meta, request_sync;
  wire h0_q, h1_q;
  wire c10_q, c11_q, c12_q, c12_g;
  wire c20_q, c21_q, c22_q;
  wire c30_q, c31_q, c32_q;
  wire c40_q, c40_n, c41_q;
  wire c50_q, c52_q;
  wire c60_q, c61_q, c62_q;
  wire c70_q, c71_q, c71_g, c71_b, scan_en_b;
  wire sum, mix;

  // RESET SYNCHRONIZER, NOT SCANNED
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.meta  (.CLK(clk), .D(rst_n), .QN(reset_meta));
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.stable  (.CLK(clk), .D(reset_meta), .QN(core_reset_n));

  // CHAIN 0, HCLK
  SDFHx1_ASAP7_75t_R h0 (.CLK(hclk), .D(ahb_hresetn), .QN(h0_q), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R h1 (.CLK(hclk), .D(h0_q), .QN(request), .SE(scan_en), .SI(h0_q));
  assign scan_out[0] = request;

  // CHAIN 1, AN AND WITH SCAN_EN BEFORE ITS OUTPUT
  SDFHx1_ASAP7_75t_R c10 (.CLK(clk), .D(data_in), .QN(c10_q), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R c11 (.CLK(clk), .D(c10_q), .QN(c11_q), .SE(scan_en), .SI(c10_q));
  SDFHx1_ASAP7_75t_R c12 (.CLK(clk), .D(c11_q), .QN(c12_q), .SE(scan_en), .SI(c11_q));
  AND2x2_ASAP7_75t_R c12_gate (.A(c12_q), .B(scan_en), .Y(c12_g));
  assign scan_out[1] = c12_g;

  // CHAIN 2
  SDFHx1_ASAP7_75t_R c20 (.CLK(clk), .D(c12_q), .QN(c20_q), .SE(scan_en), .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_R c21 (.CLK(clk), .D(c20_q), .QN(c21_q), .SE(scan_en), .SI(c20_q));
  SDFHx1_ASAP7_75t_R c22 (.CLK(clk), .D(c21_q), .QN(c22_q), .SE(scan_en), .SI(c21_q));
  assign scan_out[2] = c22_q;

  // CHAIN 3
  SDFHx1_ASAP7_75t_R c30 (.CLK(clk), .D(c22_q), .QN(c30_q), .SE(scan_en), .SI(scan_in[3]));
  SDFHx1_ASAP7_75t_R c31 (.CLK(clk), .D(c30_q), .QN(c31_q), .SE(scan_en), .SI(c30_q));
  SDFHx1_ASAP7_75t_R c32 (.CLK(clk), .D(c31_q), .QN(c32_q), .SE(scan_en), .SI(c31_q));
  assign scan_out[3] = c32_q;

  // CHAIN 4, AN INVERTER BETWEEN ITS FLOPS
  SDFHx1_ASAP7_75t_R c40 (.CLK(clk), .D(c32_q), .QN(c40_q), .SE(scan_en), .SI(scan_in[4]));
  INVx1_ASAP7_75t_R c40_inv (.A(c40_q), .Y(c40_n));
  SDFHx1_ASAP7_75t_R c41 (.CLK(clk), .D(c40_n), .QN(c41_q), .SE(scan_en), .SI(c40_n));
  assign scan_out[4] = c41_q;

  // CHAIN 5, THROUGH A SYNCHRONIZER
  SDFHx1_ASAP7_75t_R c50 (.CLK(clk), .D(c41_q), .QN(c50_q), .SE(scan_en), .SI(scan_in[5]));
  SDFHx1_ASAP7_75t_R \u_regs.u_req_sync.meta  (.CLK(clk), .D(request), .QN(request_meta), .SE(scan_en), .SI(c50_q));
  SDFHx1_ASAP7_75t_R \u_regs.u_req_sync.q  (.CLK(clk), .D(request_meta), .QN(request_sync), .SE(scan_en), .SI(request_meta));
  assign scan_out[5] = request_sync;

  // CHAIN 6, BEHIND A CLOCK GATE
  ICGx1_ASAP7_75t_R c6_gate (.CLK(clk), .ENA(core_reset_n), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R c60 (.CLK(gated_clk), .D(request_sync), .QN(c60_q), .SE(scan_en), .SI(scan_in[6]));
  SDFHx1_ASAP7_75t_R c61 (.CLK(gated_clk), .D(c60_q), .QN(c61_q), .SE(scan_en), .SI(c60_q));
  SDFHx1_ASAP7_75t_R c62 (.CLK(gated_clk), .D(c61_q), .QN(c62_q), .SE(scan_en), .SI(c61_q));
  assign scan_out[6] = c62_q;

  // CHAIN 7, AN AND WITH BUFFERED SCAN_EN AND A BUFFER BEFORE ITS OUTPUT
  XOR2xp5_ASAP7_75t_R c70_mix (.A(c62_q), .B(test_mode), .Y(mix));
  SDFHx1_ASAP7_75t_R c70 (.CLK(clk), .D(mix), .QN(c70_q), .SE(scan_en), .SI(scan_in[7]));
  SDFHx1_ASAP7_75t_R c71 (.CLK(clk), .D(c70_q), .QN(c71_q), .SE(scan_en), .SI(c70_q));
  BUFx2_ASAP7_75t_R scan_en_buf (.A(scan_en), .Y(scan_en_b));
  AND2x2_ASAP7_75t_R c71_gate (.A(scan_en_b), .B(c71_q), .Y(c71_g));
  BUFx2_ASAP7_75t_R c71_buf (.A(c71_g), .Y(c71_b));
  assign scan_out[7] = c71_b;

  AND2x2_ASAP7_75t_R out_and (.A(c71_q), .B(core_reset_n), .Y(sum));
  assign data_out = sum;
endmodule
