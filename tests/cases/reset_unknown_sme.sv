// Stand-in top whose ready and idle flops take no reset, so they stay unknown after it.
module sme (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [63:0]  disp_instr,
  output logic         disp_idle,
  output logic         rf_rd_req,
  output logic [6:0]   rf_rd_addr,
  input  logic         rf_rd_gnt,
  input  logic [255:0] rf_rd_data,
  output logic         rf_wr_valid,
  input  logic         rf_wr_ready,
  output logic [6:0]   rf_wr_addr,
  output logic         rf_wr_half,
  output logic [127:0] rf_wr_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic ready_q;
  logic idle_q;
  logic readyout_q;

  // NO RESET ON THE CORE FLOPS
  always_ff @(posedge clk) begin
    ready_q <= ready_q | disp_valid;
    idle_q <= idle_q | disp_valid;
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn)
      readyout_q <= 1'b1;
    else
      readyout_q <= readyout_q | ahb_hsel;
  end

  assign disp_ready = ready_q & rst_n;
  assign disp_idle = idle_q;
  assign rf_rd_req = 1'b0;
  assign rf_rd_addr = '0;
  assign rf_wr_valid = 1'b0;
  assign rf_wr_addr = '0;
  assign rf_wr_half = 1'b0;
  assign rf_wr_data = '0;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = readyout_q;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

endmodule
