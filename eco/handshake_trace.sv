// Cycle-by-cycle print of the register handshake after each fabric reset, for the run record.
module handshake_trace;

  int window = 0;

  always @(posedge sme_tb.hclk) begin
    if (!sme_tb.ahb_hresetn) begin
      $display("TRACE ---- fabric reset at %0.3f ns", $realtime);
      window = 48;
    end
    if (window > 0) begin
      window--;
      $strobe("TRACE %10.3f hclk  hresetn %b state %0d req %b tag %b ack %b ack_tag %b | meta %b request %b served %b ack %b ack_tag %b",
              $realtime, sme_tb.ahb_hresetn, sme_tb.dut.u_ahb.state, sme_tb.dut.u_ahb.reg_req, sme_tb.dut.u_ahb.reg_tag,
              sme_tb.dut.u_ahb.ack, sme_tb.dut.u_ahb.ack_tag, sme_tb.dut.u_regs.u_req_sync.meta,
              sme_tb.dut.u_regs.request, sme_tb.dut.u_regs.served, sme_tb.dut.u_regs.reg_ack, sme_tb.dut.u_regs.reg_ack_tag);
    end
  end

  always @(posedge sme_tb.clk) begin
    if (window > 0) begin
      $strobe("TRACE %10.3f clk   perform %b core tag %b", $realtime, sme_tb.dut.u_regs.perform, sme_tb.dut.u_regs.tag);
    end
  end

endmodule

bind sme_tb handshake_trace u_handshake_trace ();
