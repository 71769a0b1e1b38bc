// INT8 systolic matrix engine, top level.
module sme
  import sme_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  // AHB-LITE SLAVE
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

  // DISPATCHER
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [63:0]  disp_instr,
  output logic         disp_idle,

  // GRF READ
  output logic         rf_rd_req,
  output logic [6:0]   rf_rd_addr,
  input  logic         rf_rd_gnt,
  input  logic [255:0] rf_rd_data,

  // GRF WRITE
  output logic         rf_wr_valid,
  input  logic         rf_wr_ready,
  output logic [6:0]   rf_wr_addr,
  output logic         rf_wr_half,
  output logic [127:0] rf_wr_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  logic core_rst_n;
  logic port_rst_n;

  sme_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n),
    .rst_port_n (port_rst_n)
  );

  // UNIT SIGNALS
  logic                            queue_valid;
  logic                            queue_ready;
  logic [63:0]                     queue_instr;

  logic                            stage_wr_valid;
  logic                            stage_wr_ready;
  logic                            stage_wr_bank;
  logic [5:0]                      stage_wr_addr;
  logic [255:0]                    stage_wr_data;
  logic                            stage_rd_valid;
  logic                            stage_rd_bank;
  logic [5:0]                      stage_rd_addr;
  logic [255:0]                    stage_rd_data;

  logic                            inst_valid;
  logic                            inst_ready;
  logic                            inst_staged;
  inst_ctrl_t                      inst_ctrl;
  logic [255:0]                    inst_weights;

  logic                            row_valid;
  logic                            row_first;
  logic [63:0]                     row_data;
  logic [255:0]                    row_weights;
  row_ctrl_t                       row_ctrl;

  logic                            sum_valid;
  logic [CHANNELS-1:0][PSUM_W-1:0] sum_data;
  row_ctrl_t                       sum_ctrl;

  logic                            wb_valid;
  logic [6:0]                      wb_addr;
  logic                            wb_half;
  logic [127:0]                    wb_data;
  logic                            credit_return;

  logic                            evt_instr;
  logic                            evt_row;
  logic                            evt_stall_grant;
  logic                            evt_stall_tile;
  logic                            evt_stall_credit;
  logic                            evt_stall_empty;

  logic                            queue_idle;
  logic                            gather_idle;
  logic                            issue_idle;
  logic                            array_idle;
  logic                            accum_idle;
  logic                            writeback_idle;
  logic                            work_ahead;

  // INSTRUCTION QUEUE
  sme_instr_queue u_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_instr  (disp_instr),
    .queue_valid (queue_valid),
    .queue_ready (queue_ready),
    .queue_instr (queue_instr),
    .evt_instr   (evt_instr),
    .idle        (queue_idle)
  );

  // REGION GATHER
  sme_gather u_gather (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .queue_valid     (queue_valid),
    .queue_ready     (queue_ready),
    .queue_instr     (queue_instr),
    .rf_rd_req       (rf_rd_req),
    .rf_rd_addr      (rf_rd_addr),
    .rf_rd_gnt       (rf_rd_gnt),
    .rf_rd_data      (rf_rd_data),
    .stage_wr_valid  (stage_wr_valid),
    .stage_wr_ready  (stage_wr_ready),
    .stage_wr_bank   (stage_wr_bank),
    .stage_wr_addr   (stage_wr_addr),
    .stage_wr_data   (stage_wr_data),
    .inst_valid      (inst_valid),
    .inst_ready      (inst_ready),
    .inst_staged     (inst_staged),
    .inst_ctrl       (inst_ctrl),
    .inst_weights    (inst_weights),
    .evt_stall_grant (evt_stall_grant),
    .idle            (gather_idle)
  );

  // SOURCE STAGING
  sme_staging u_staging (
    .clk            (clk),
    .stage_wr_valid (stage_wr_valid),
    .stage_wr_ready (stage_wr_ready),
    .stage_wr_bank  (stage_wr_bank),
    .stage_wr_addr  (stage_wr_addr),
    .stage_wr_data  (stage_wr_data),
    .stage_rd_valid (stage_rd_valid),
    .stage_rd_bank  (stage_rd_bank),
    .stage_rd_addr  (stage_rd_addr),
    .stage_rd_data  (stage_rd_data)
  );

  // ISSUE AND FEEDER
  assign work_ahead = ~queue_idle | ~gather_idle;

  sme_issue u_issue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .inst_valid       (inst_valid),
    .inst_ready       (inst_ready),
    .inst_staged      (inst_staged),
    .inst_ctrl        (inst_ctrl),
    .inst_weights     (inst_weights),
    .stage_rd_valid   (stage_rd_valid),
    .stage_rd_bank    (stage_rd_bank),
    .stage_rd_addr    (stage_rd_addr),
    .stage_rd_data    (stage_rd_data),
    .row_valid        (row_valid),
    .row_first        (row_first),
    .row_data         (row_data),
    .row_weights      (row_weights),
    .row_ctrl         (row_ctrl),
    .credit_return    (credit_return),
    .work_ahead       (work_ahead),
    .evt_row          (evt_row),
    .evt_stall_tile   (evt_stall_tile),
    .evt_stall_credit (evt_stall_credit),
    .evt_stall_empty  (evt_stall_empty),
    .idle             (issue_idle)
  );

  // SYSTOLIC ARRAY
  sme_array u_array (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_data    (row_data),
    .row_weights (row_weights),
    .row_ctrl    (row_ctrl),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .sum_ctrl    (sum_ctrl),
    .idle        (array_idle)
  );

  // ACCUMULATOR
  sme_accum u_accum (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_ctrl  (sum_ctrl),
    .wb_valid  (wb_valid),
    .wb_addr   (wb_addr),
    .wb_half   (wb_half),
    .wb_data   (wb_data),
    .idle      (accum_idle)
  );

  // WRITEBACK
  sme_writeback u_writeback (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_half       (wb_half),
    .wb_data       (wb_data),
    .rf_wr_valid   (rf_wr_valid),
    .rf_wr_ready   (rf_wr_ready),
    .rf_wr_addr    (rf_wr_addr),
    .rf_wr_half    (rf_wr_half),
    .rf_wr_data    (rf_wr_data),
    .credit_return (credit_return),
    .idle          (writeback_idle)
  );

  // ENGINE IDLE
  // An instruction taken at this edge is in no unit's idle bit yet, so the
  // take itself holds the flop low.
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= queue_idle
              & gather_idle
              & issue_idle
              & array_idle
              & accum_idle
              & writeback_idle
              & ~(disp_valid & disp_ready);
    end
  end

  assign disp_idle = idle_q & port_rst_n;

  // REGISTER HANDSHAKE
  logic        reg_req;
  logic        reg_tag;
  logic [3:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_ack_tag;
  logic [31:0] reg_rdata;
  logic        core_ready;

  sme_ahb u_ahb (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .reg_req       (reg_req),
    .reg_tag       (reg_tag),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_ack_tag   (reg_ack_tag),
    .reg_rdata     (reg_rdata),
    .core_ready    (core_ready)
  );

  sme_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_tag          (reg_tag),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_ack_tag      (reg_ack_tag),
    .reg_rdata        (reg_rdata),
    .core_ready       (core_ready),
    .idle             (disp_idle),
    .evt_instr        (evt_instr),
    .evt_row          (evt_row),
    .evt_stall_grant  (evt_stall_grant),
    .evt_stall_tile   (evt_stall_tile),
    .evt_stall_credit (evt_stall_credit),
    .evt_stall_empty  (evt_stall_empty)
  );

  // SCAN
  // The chains are stitched after placement. Until then the outputs are
  // tied low, and the burst and protection bits are ignored by the slave.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, ahb_hburst, ahb_hprot};
  assign scan_out = '0;

endmodule
