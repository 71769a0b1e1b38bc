// Simulation model of the kit's 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  // The Liberty view ties write power to we_in high and states no polarity
  // for ce_in, so both are taken as active high. A write stores the whole
  // word and leaves rd_out alone, which holds the last word read until the
  // next read.
  reg [255:0] memory [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
