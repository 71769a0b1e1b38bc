// Simulation model of the kit's 128 x 64 register file macro.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  // The Liberty view gives no polarity, so the enables and the write mask
  // are taken as active high. A read and a write of one word at one edge
  // return the old data.
  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
