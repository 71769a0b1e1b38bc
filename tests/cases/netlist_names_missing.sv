// A register that no netlist of the block holds, and a register that it does.
bind sme handshake_netlist_slave u_ahb (
  .reg_req (~[[u_ahb.reg_request.QN]]),
  .ack     (~[[u_ahb.u_ack_sync.q.QN]])
);
