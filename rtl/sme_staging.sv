// Source staging in two single-port SRAM banks shared by the gather and the feeder.
module sme_staging (
  input  logic         clk,
  input  logic         stage_wr_valid,
  output logic         stage_wr_ready,
  input  logic         stage_wr_bank,
  input  logic [5:0]   stage_wr_addr,
  input  logic [255:0] stage_wr_data,
  input  logic         stage_rd_valid,
  input  logic         stage_rd_bank,
  input  logic [5:0]   stage_rd_addr,
  output logic [255:0] stage_rd_data
);

  logic         read_bank_q;
  logic [255:0] bank_data [2];

  // The feeder's read wins a bank over the gather's write.
  assign stage_wr_ready = ~(stage_rd_valid & (stage_rd_bank == stage_wr_bank));

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : bank
    logic read;
    logic write;

    assign read = stage_rd_valid & (stage_rd_bank == 1'(b));
    assign write = stage_wr_valid & (stage_wr_bank == 1'(b)) & ~read;

    sme_sram_64x256 u_sram (
      .clk     (clk),
      .ce_in   (read | write),
      .we_in   (write),
      .addr_in (read ? stage_rd_addr : stage_wr_addr),
      .wd_in   (stage_wr_data),
      .rd_out  (bank_data[b])
    );
  end

  // READ DATA SELECT
  always_ff @(posedge clk) begin
    read_bank_q <= stage_rd_bank;
  end

  assign stage_rd_data = bank_data[read_bank_q];

endmodule
