// Processing element: one 9 x 9 signed product added into a carry-save pair.
module sme_pe
  import sme_pkg::*;
(
  input  logic [7:0]        source,
  input  logic              source_signed,
  input  logic [7:0]        weight,
  input  logic              weight_signed,
  input  logic [PSUM_W-1:0] sum_in,
  input  logic [PSUM_W-1:0] carry_in,
  output logic [PSUM_W-1:0] sum_out,
  output logic [PSUM_W-1:0] carry_out
);

  // In Baugh-Wooley form each term with exactly one sign bit is inverted, and
  // this constant brings the rows back to the product, sign-extended to
  // PSUM_W bits.
  localparam logic [PSUM_W-1:0] CORRECTION = PSUM_W'((1 << 9) - (1 << 17));

  function automatic logic [PSUM_W-1:0] sum_row(
    input logic [PSUM_W-1:0] x,
    input logic [PSUM_W-1:0] y,
    input logic [PSUM_W-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [PSUM_W-1:0] carry_row(
    input logic [PSUM_W-1:0] x,
    input logic [PSUM_W-1:0] y,
    input logic [PSUM_W-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // OPERANDS
  logic [8:0] a;
  logic [8:0] b;

  assign a = {source_signed & source[7], source};
  assign b = {weight_signed & weight[7], weight};

  // PARTIAL PRODUCTS
  logic [PSUM_W-1:0] partial [9];

  for (genvar j = 0; j < 8; j++) begin : term
    assign partial[j] = PSUM_W'({~(a[8] & b[j]), a[7:0] & {8{b[j]}}}) << j;
  end

  assign partial[8] = PSUM_W'({a[8] & b[8], ~(a[7:0] & {8{b[8]}})}) << 8;

  // 3:2 COMPRESSOR TREE
  // The correction lies in bits that row 0 leaves empty, so it joins that row.
  logic [PSUM_W-1:0] level1 [8];
  logic [PSUM_W-1:0] level2 [6];
  logic [PSUM_W-1:0] level3 [4];
  logic [PSUM_W-1:0] level4 [3];

  assign level1[0] = sum_row(partial[0] | CORRECTION, partial[1], partial[2]);
  assign level1[1] = carry_row(partial[0] | CORRECTION, partial[1], partial[2]);
  assign level1[2] = sum_row(partial[3], partial[4], partial[5]);
  assign level1[3] = carry_row(partial[3], partial[4], partial[5]);
  assign level1[4] = sum_row(partial[6], partial[7], partial[8]);
  assign level1[5] = carry_row(partial[6], partial[7], partial[8]);
  assign level1[6] = sum_in;
  assign level1[7] = carry_in;

  assign level2[0] = sum_row(level1[0], level1[1], level1[2]);
  assign level2[1] = carry_row(level1[0], level1[1], level1[2]);
  assign level2[2] = sum_row(level1[3], level1[4], level1[5]);
  assign level2[3] = carry_row(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign level3[0] = sum_row(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_row(level2[0], level2[1], level2[2]);
  assign level3[2] = sum_row(level2[3], level2[4], level2[5]);
  assign level3[3] = carry_row(level2[3], level2[4], level2[5]);

  assign level4[0] = sum_row(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_row(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign sum_out = sum_row(level4[0], level4[1], level4[2]);
  assign carry_out = carry_row(level4[0], level4[1], level4[2]);

endmodule
