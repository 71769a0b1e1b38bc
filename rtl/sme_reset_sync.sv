// Core reset synchronizer, which asserts and releases the core reset on the clock.
module sme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_port_n
);

  // CAPTURE
  // rst_n clears the first two flops at once, so that a pulse shorter than a
  // cycle is still seen.
  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // ASSERTION ON THE CLOCK
  // The clear of stable comes at any time, so settle may go metastable and a
  // further flop resolves it. The core's logic and the gate of its handshake
  // outputs then change only after a clock edge, and a running neighbour never
  // sees an output fall inside its setup window.
  logic settle;
  logic core_q;
  logic port_q;

  always_ff @(posedge clk) begin
    settle <= stable;
    core_q <= settle;
    port_q <= settle;
  end

  // scan drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : core_q;

  // The handshake outputs take their gate from a copy of the last stage, so
  // the gate does not wait behind the buffer tree of the core's reset. Both
  // copies load the same value at the same edge.
  assign rst_port_n = test_mode ? rst_n : port_q;

endmodule
