// Clock gate on the kit's integrated clock gating cell.
module sme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  // Held open in reset, so that a gate that powers up closed still lets the
  // synchronous reset reach its flops.
  logic open;
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  // OPEN IN RESET
  open_in_reset: assert property (@(posedge clk) !rst_n |-> open);

endmodule
