// The slave's request and synchronized acknowledge, under their RTL names in the layout's netlist.
// The random probe reads dut.u_ahb.reg_req and dut.u_ahb.ack, so this instance stands in for u_ahb. Each register
// holds its value inverted at QN.
module handshake_netlist_slave (
  input logic reg_req,
  input logic ack
);
endmodule

bind sme handshake_netlist_slave u_ahb (
  .reg_req (~[[u_ahb.reg_req.QN]]),
  .ack     (~[[u_ahb.u_ack_sync.q.QN]])
);
