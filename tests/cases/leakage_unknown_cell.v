module sme (a, y);
  input a;
  output y;

  wire n1;

  // A CELL THAT NO LIBRARY HOLDS
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  NOTACELLx1_ASAP7_75t_R u_missing (.A(n1), .Y(y));
endmodule
