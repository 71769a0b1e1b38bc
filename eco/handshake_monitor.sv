// Monitor of the register handshake's crossing, bound into the block's top.
module handshake_monitor (
  input logic        hclk,
  input logic        clk,

  // SLAVE
  input logic        ahb_hresetn,
  input logic        core_ready_seen,
  input logic        load,
  input logic        held_enable,
  input logic [3:0]  phase_addr,
  input logic        phase_write,
  input logic [31:0] ahb_hwdata,
  input logic        reg_req,
  input logic        reg_tag,
  input logic [3:0]  reg_addr,
  input logic        reg_write,
  input logic [31:0] reg_wdata,

  // CORE
  input logic        request_meta,
  input logic        request,
  input logic        served,
  input logic        reg_ack,
  input logic        perform,
  input logic        core_tag
);

  int unsigned loads = 0;
  int unsigned performs = 0;
  int unsigned faults = 0;
  int unsigned tag_changes = 0;

  // fields of the last load, and how often the core has performed them
  logic [3:0]  load_addr;
  logic        load_write;
  logic [31:0] load_wdata;
  logic        load_tag;
  int unsigned load_performs = 0;

  logic        last_tag = 1'bx;
  logic        last_closed = 1'b0;
  logic        last_clear = 1'b0;
  string       last_state = "";

  function automatic string state();
    return $sformatf("reg_req %b, request sync %b%b, served %b, reg_ack %b",
                     reg_req, request_meta, request, served, reg_ack);
  endfunction

  function automatic void fault(string message);
    faults++;
    if (faults <= 10)
      $error("HANDSHAKE FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // LOADS AND TAG CHANGES
  // Sampled before the edge. A tag change is judged against the state
  // before the edge that made it. The slave's clear in both resets may
  // change the tag under a stale request, because a core whose ready is low
  // performs nothing until it has seen the request low, so that tag is never
  // echoed.
  always @(posedge hclk) begin
    logic closed;
    closed = {reg_req, request_meta, request, served, reg_ack} === 5'b0;

    if ((last_tag ^ reg_tag) === 1'b1) begin
      tag_changes++;
      if (!last_closed && !(last_clear && reg_tag === 1'b0))
        fault($sformatf("reg_tag changed to %b with %s", reg_tag, last_state));
    end
    last_tag = reg_tag;
    last_closed = closed;
    last_clear = {ahb_hresetn, core_ready_seen} === 2'b00;
    last_state = state();

    if (load !== 1'b0 || held_enable !== 1'b0) begin
      loads++;
      if (!closed)
        fault($sformatf("held fields loaded (load %b, gate enable %b) with %s", load, held_enable, state()));
      load_addr = phase_addr;
      load_write = phase_write;
      load_wdata = ahb_hwdata;
      load_tag = ~reg_tag;
      load_performs = 0;
    end
  end

  // PERFORMS
  always @(posedge clk) begin
    if (perform === 1'b1) begin
      performs++;
      if (loads == 0)
        fault("perform with no load");
      else if (load_performs > 0)
        fault($sformatf("load %0d performed %0d times", loads, load_performs + 1));
      else if ({reg_addr, reg_write, reg_wdata, core_tag} !== {load_addr, load_write, load_wdata, load_tag})
        fault($sformatf("perform of address %0d, write %b, data 0x%08h, tag %b; load %0d holds %0d, %b, 0x%08h, %b",
                        reg_addr, reg_write, reg_wdata, core_tag,
                        loads, load_addr, load_write, load_wdata, load_tag));
      load_performs++;
    end
  end

  final
    $display("HANDSHAKE MONITOR %0d loads, %0d performs, %0d tag changes, %0d faults at %0.3f ns",
             loads, performs, tag_changes, faults, $realtime);

endmodule

bind sme handshake_monitor u_handshake_monitor (
  .hclk            (hclk),
  .clk             (clk),
  .ahb_hresetn     (ahb_hresetn),
  .core_ready_seen (u_ahb.core_ready_seen),
  .load            (u_ahb.load),
  .held_enable     (u_ahb.u_held_gate.enable),
  .phase_addr      (u_ahb.phase_addr),
  .phase_write     (u_ahb.phase_write),
  .ahb_hwdata      (ahb_hwdata),
  .reg_req         (reg_req),
  .reg_tag         (reg_tag),
  .reg_addr        (reg_addr),
  .reg_write       (reg_write),
  .reg_wdata       (reg_wdata),
  .request_meta    (u_regs.u_req_sync.meta),
  .request         (u_regs.u_req_sync.q),
  .served          (u_regs.served),
  .reg_ack         (reg_ack),
  .perform         (u_regs.perform),
  .core_tag        (u_regs.tag)
);
