// The stale-load check bound into the layout's netlist, with the RTL's signals taken from registers and gates.
bind sme handshake_stale_load u_handshake_stale_load (
  .hclk         (hclk),
  .clk          (clk),
  .load         ([[u_ahb.u_held_gate.u_icg.ENA]]),
  .reg_req      (~[[u_ahb.reg_req.QN]]),
  .request_meta (~[[u_regs.u_req_sync.meta.QN]]),
  .request      (~[[u_regs.u_req_sync.q.QN]]),
  .served       (~[[u_regs.served.QN]]),
  .reg_ack      (~[[u_regs.reg_ack.QN]]),
  .core_ready   (~[[u_regs.core_ready.QN]]),
  .perform      ([[u_regs.u_answer_gate.u_icg.ENA]])
);
