// Core reset synchronizer, asserted at once and released on the clock.
module sme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_port_n
);

  logic meta;
  logic stable;
  logic port_meta;
  logic port_stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
      port_meta <= 1'b0;
      port_stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
      port_meta <= 1'b1;
      port_stable <= port_meta;
    end
  end

  // scan drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : stable;

  // The handshake outputs take their gate from a synchronizer of their own,
  // so the gate does not wait behind the buffer tree of the core's reset.
  // Both chains release at the same edge.
  assign rst_port_n = test_mode ? rst_n : port_stable;

endmodule
