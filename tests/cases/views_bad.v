module sme (clk, din, dout, dbus);
  input clk;
  input din;
  output dout;
  input [1:0] dbus;
endmodule
