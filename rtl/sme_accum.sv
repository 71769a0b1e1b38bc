// Accumulator: read-add-write pipe over two banks of register file macros.
module sme_accum
  import sme_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            sum_valid,
  input  logic [CHANNELS-1:0][PSUM_W-1:0] sum_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  row_ctrl_t                       sum_ctrl,  // signedness is spent in the array
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            wb_valid,
  output logic [6:0]                      wb_addr,
  output logic                            wb_half,
  output logic [127:0]                    wb_data,
  output logic                            idle
);

  typedef struct packed {
    logic       writeback;
    logic [7:0] acc_row;
    logic [6:0] wb_addr;
    logic       wb_half;
  } row_tag_t;

  typedef logic [CHANNELS-1:0][PSUM_W-1:0] sums_t;
  typedef logic [CHANNELS-1:0][ACC_W-1:0]  values_t;

  logic a0_valid;
  logic a1_valid;
  logic a2_valid;
  logic a3_valid;

  // PIPE CLOCKS
  logic [4:0] group_enable;
  logic [4:0] group_clock;

  assign group_enable = {a3_valid, a2_valid, a1_valid, a0_valid, sum_valid};

  for (genvar g = 0; g < 5; g++) begin : group_gate
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clock[g])
    );
  end

  // A0 ROW AND READ
  logic       a0_clear;
  row_tag_t   a0_tag;
  sums_t      a0_sum;
  logic [1:0] a0_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_valid <= 1'b0;
      a0_read <= '0;
    end else begin
      a0_valid <= sum_valid;
      a0_read[0] <= sum_valid & ~sum_ctrl.clear & ~sum_ctrl.acc_row[0];
      a0_read[1] <= sum_valid & ~sum_ctrl.clear & sum_ctrl.acc_row[0];
    end
  end

  always_ff @(posedge group_clock[0]) begin
    a0_clear <= sum_ctrl.clear;
    a0_tag.writeback <= sum_ctrl.writeback;
    a0_tag.acc_row <= sum_ctrl.acc_row;
    a0_tag.wb_addr <= sum_ctrl.wb_addr;
    a0_tag.wb_half <= sum_ctrl.wb_half;
    a0_sum <= sum_data;
  end

  // BYPASS DECISION
  // Each source of the old value is chosen here and registered one-hot, so
  // A1 has a single AND-OR between the read data and its flops. A cleared
  // row takes no source and adds to zero.
  //
  // The compares take no valid bit. The registers of A1 to A4 load only with
  // a valid row, so each holds the newest row that has passed it, and that
  // row's value is still where the bypass looks. A stale match can only
  // name a row not written since reset, whose contents are undefined.
  row_tag_t   a1_tag;
  row_tag_t   a2_tag;
  logic [7:0] a3_row;
  logic       near1;
  logic       near2;
  logic       near3;

  assign near1 = (a0_tag.acc_row == a1_tag.acc_row);
  assign near2 = (a0_tag.acc_row == a2_tag.acc_row);
  assign near3 = (a0_tag.acc_row == a3_row);

  // A1 OLD VALUE
  sums_t      a1_sum;
  logic       a1_take_near1;
  logic       a1_take_near2;
  logic       a1_take_near3;
  logic [1:0] a1_take_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= a0_valid;
    end
  end

  always_ff @(posedge group_clock[1]) begin
    a1_tag <= a0_tag;
    a1_sum <= a0_sum;
    a1_take_near1 <= ~a0_clear & near1;
    a1_take_near2 <= ~a0_clear & near2;
    a1_take_near3 <= ~a0_clear & ~near2 & near3;
    a1_take_bank[0] <= a0_read[0] & ~near2 & ~near3;
    a1_take_bank[1] <= a0_read[1] & ~near2 & ~near3;
  end

  values_t            a3_value;
  values_t            a4_value;
  logic [1:0][127:0]  bank_data;
  logic [127:0]       a1_old;

  assign a1_old = ({128{a1_take_bank[0]}} & bank_data[0])
                | ({128{a1_take_bank[1]}} & bank_data[1])
                | ({128{a1_take_near2}} & 128'(a3_value))
                | ({128{a1_take_near3}} & 128'(a4_value));

  // CLEARED ROWS START FROM ZERO
  cleared_from_zero: assert property (@(posedge clk) disable iff (!rst_n)
    a0_valid && a0_clear |=> a1_old == '0 && !a1_take_near1);

  // A2 ADD
  sums_t   a2_sum;
  values_t a2_old;
  logic    a2_take_near1;
  values_t a2_base;
  values_t a2_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge group_clock[2]) begin
    a2_tag <= a1_tag;
    a2_sum <= a1_sum;
    a2_old <= a1_old[CHANNELS*ACC_W-1:0];
    a2_take_near1 <= a1_take_near1;
  end

  // The previous row's sum feeds straight back here, the tightest loop.
  assign a2_base = a2_take_near1 ? a3_value : a2_old;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    assign a2_total[c] = a2_base[c] + ACC_W'(signed'(a2_sum[c]));
  end

  // A3 WRITE AND WRITEBACK
  logic [1:0] a3_write;
  logic [6:0] a3_wb_addr;
  logic       a3_wb_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_write <= '0;
      wb_valid <= 1'b0;
    end else begin
      a3_write[0] <= a2_valid & ~a2_tag.acc_row[0];
      a3_write[1] <= a2_valid & a2_tag.acc_row[0];
      wb_valid <= a2_valid & a2_tag.writeback;
    end
  end

  always_ff @(posedge group_clock[3]) begin
    a3_row <= a2_tag.acc_row;
    a3_wb_addr <= a2_tag.wb_addr;
    a3_wb_half <= a2_tag.wb_half;
    a3_value <= a2_total;
  end

  assign a3_valid = |a3_write;

  assign wb_addr = a3_wb_addr;
  assign wb_half = a3_wb_half;
  assign wb_data = 128'(a3_value);

  // LAST WRITE HELD
  // A read at the edge that writes its row returns the old data, so the
  // row three behind takes the write from here.
  always_ff @(posedge group_clock[4]) begin
    a4_value <= a3_value;
  end

  // REGISTER FILES
  // Row bit 0 picks the bank. Channels 0 and 1 sit in the low macro, 2 and 3
  // in the high one.
  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar h = 0; h < 2; h++) begin : half
      sme_rf_128x64 u_regfile (
        .clk           (clk),
        .read_enable   (a0_read[b]),
        .read_address  (a0_tag.acc_row[7:1]),
        .read_data     (bank_data[b][64*h +: 64]),
        .write_enable  (a3_write[b]),
        .write_address (a3_row[7:1]),
        .write_data    (wb_data[64*h +: 64])
      );
    end
  end

  assign idle = ~(a0_valid | a1_valid | a2_valid | a3_valid);

endmodule
