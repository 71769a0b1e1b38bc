// The handshake monitor bound into the layout's netlist, with the RTL's signals taken from registers and gates.
// The load and the perform are the enables of the held fields' and the answer's clock gates, which synthesis keeps
// as they are in RTL.
bind sme handshake_monitor u_handshake_monitor (
  .hclk            (hclk),
  .clk             (clk),
  .ahb_hresetn     (ahb_hresetn),
  .core_ready_seen (~[[u_ahb.u_core_ready_sync.q.QN]]),
  .load            ([[u_ahb.u_held_gate.u_icg.ENA]]),
  .held_enable     ([[u_ahb.u_held_gate.u_icg.ENA]]),
  .phase_addr      (~[[u_ahb.phase_addr[3:0].QN]]),
  .phase_write     (~[[u_ahb.phase_write.QN]]),
  .ahb_hwdata      (ahb_hwdata),
  .reg_req         (~[[u_ahb.reg_req.QN]]),
  .reg_tag         (~[[u_ahb.reg_tag.QN]]),
  .reg_addr        (~[[u_ahb.reg_addr[3:0].QN]]),
  .reg_write       (~[[u_ahb.reg_write.QN]]),
  .reg_wdata       (~[[u_ahb.reg_wdata[31:0].QN]]),
  .request_meta    (~[[u_regs.u_req_sync.meta.QN]]),
  .request         (~[[u_regs.u_req_sync.q.QN]]),
  .served          (~[[u_regs.served.QN]]),
  .reg_ack         (~[[u_regs.reg_ack.QN]]),
  .perform         ([[u_regs.u_answer_gate.u_icg.ENA]]),
  .core_tag        (~[[u_regs.u_tag_sync.q.QN]])
);
