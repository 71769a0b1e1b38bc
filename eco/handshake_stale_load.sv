// Check that a load under a stale core request changes nothing that the core performs, bound into the block's top.
module handshake_stale_load (
  input logic hclk,
  input logic clk,
  input logic load,
  input logic reg_req,
  input logic request_meta,
  input logic request,
  input logic served,
  input logic reg_ack,
  input logic core_ready,
  input logic perform
);

  int unsigned loads = 0;
  int unsigned stale_loads = 0;
  int unsigned ready_low = 0;
  int unsigned performs = 0;
  int unsigned faults = 0;

  // clk edges since the last load, counted up to three
  int unsigned edges = 3;
  realtime loaded_at = 0.0;

  function automatic void fault(string message);
    faults++;
    if (faults <= 10)
      $error("HANDSHAKE FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // STALE LOADS
  // A load is stale where the monitor's load rule fails: the slave has seen
  // its handshake closed, but the core's side still holds part of the last
  // one. Sampled before the edge, as the monitor does.
  always @(posedge hclk) begin
    if (load !== 1'b0) begin
      loads++;
      edges = 0;
      loaded_at = $realtime;
      if ({reg_req, request_meta, request, served, reg_ack} !== 5'b0) begin
        stale_loads++;
        if (core_ready === 1'b0)
          ready_low++;
        else
          fault($sformatf("stale load with core_ready %b, request sync %b%b, served %b, reg_ack %b",
                          core_ready, request_meta, request, served, reg_ack));
      end
    end
  end

  // NO PERFORM RIGHT AFTER A LOAD
  // The request that the core sees at the first two clk edges after a load
  // was sampled at or before the load, so a request seen there is the old
  // one, and a perform would take the new fields under it. A clk edge at the
  // instant of the load samples the old fields, so it is left out.
  always @(posedge clk) begin
    if (perform === 1'b1)
      performs++;
    if ($realtime > loaded_at && edges < 3) begin
      edges++;
      if (edges <= 2 && perform !== 1'b0)
        fault($sformatf("perform %b at clk edge %0d after the load at %0.3f ns", perform, edges, loaded_at));
    end
  end

  final
    $display("STALE LOAD CHECK %0d loads, %0d stale, %0d with core_ready low, %0d performs, %0d faults at %0.3f ns",
             loads, stale_loads, ready_low, performs, faults, $realtime);

endmodule

bind sme handshake_stale_load u_handshake_stale_load (
  .hclk         (hclk),
  .clk          (clk),
  .load         (u_ahb.u_held_gate.enable),
  .reg_req      (reg_req),
  .request_meta (u_regs.u_req_sync.meta),
  .request      (u_regs.u_req_sync.q),
  .served       (u_regs.served),
  .reg_ack      (reg_ack),
  .core_ready   (core_ready),
  .perform      (u_regs.perform)
);
