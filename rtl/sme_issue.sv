// Feeder that starts staged instructions and sends one row a cycle into the array.
module sme_issue
  import sme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic         inst_staged,
  input  inst_ctrl_t   inst_ctrl,
  input  logic [255:0] inst_weights,
  output logic         stage_rd_valid,
  output logic         stage_rd_bank,
  output logic [5:0]   stage_rd_addr,
  input  logic [255:0] stage_rd_data,
  output logic         row_valid,
  output logic         row_first,
  output logic [63:0]  row_data,
  output logic [255:0] row_weights,
  output row_ctrl_t    row_ctrl,
  input  logic         credit_return,
  input  logic         work_ahead,
  output logic         evt_row,
  output logic         evt_stall_tile,
  output logic         evt_stall_credit,
  output logic         evt_stall_empty,
  output logic         idle
);

  localparam int CREDIT_W = $clog2(WB_DEPTH + 1);

  // ROW CANDIDATE
  // The candidate is the next row of the current instruction, or row 0 of
  // the weight queue head, which is popped when that row goes. current
  // holds acc_row and dst_reg of its next row.
  logic                current_valid;
  inst_ctrl_t          current;
  logic [2:0]          current_row;
  logic                head_ready;
  logic                candidate;
  inst_ctrl_t          source;
  logic [2:0]          row;
  logic                word_start;
  logic                last;
  logic                read_done;
  logic                have_word;
  logic                credit_ok;
  logic                credit_wait;
  logic                emit;
  logic                look_ahead;
  logic                catch_up;
  logic [CREDIT_W-1:0] credits;

  assign head_ready = inst_valid & inst_staged;
  assign candidate = current_valid | head_ready;
  assign source = current_valid ? current : inst_ctrl;
  assign row = current_valid ? current_row : 3'd0;
  assign word_start = (row[1:0] == 2'd0);
  assign last = (row == source.rows_m1);

  // A row that opens a word may go once its read is presented, so that the
  // data meets it in the next cycle, or after that read.
  assign have_word = ~word_start | stage_rd_valid | read_done;

  // WRITEBACK CREDITS
  // A credit returned in this cycle is used at once.
  assign credit_ok = (credits != '0) | credit_return;
  assign credit_wait = candidate & have_word & source.writeback & ~credit_ok;
  assign emit = candidate & have_word & ~credit_wait;
  assign inst_ready = emit & ~current_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(WB_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(emit & source.writeback) + CREDIT_W'(credit_return);
    end
  end

  // CURRENT INSTRUCTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (emit) begin
      current_valid <= ~last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      current.rows_m1 <= source.rows_m1;
      current.src_signed <= source.src_signed;
      current.wgt_signed <= source.wgt_signed;
      current.clear <= source.clear;
      current.writeback <= source.writeback;
      current.acc_row <= source.acc_row + 8'd1;
      current.dst_reg <= source.dst_reg + 7'(row[0]);
      current.bank <= source.bank;
      current.slot <= source.slot;
      current_row <= row + 3'd1;
    end
  end

  // TILE READ
  // A read is only ever presented for the candidate of its cycle. It is
  // made one row ahead when the row that goes now is followed by one that
  // opens a word (row 4, or row 0 of a staged head), so that rows pass
  // without a bubble. Otherwise a waiting candidate catches up alone. The
  // head behind a popped single-row instruction is not visible yet, so
  // single-row instructions start every other cycle at best.
  assign look_ahead = emit & (last ? current_valid & head_ready : (row[1:0] == 2'd3));
  assign catch_up = candidate & word_start & ~stage_rd_valid & ~read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_rd_valid <= 1'b0;
      read_done <= 1'b0;
    end else begin
      stage_rd_valid <= look_ahead | catch_up;
      read_done <= ~emit & (read_done | stage_rd_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (look_ahead & last) begin
      stage_rd_bank <= inst_ctrl.bank;
      stage_rd_addr <= {inst_ctrl.slot, 1'b0};
    end else if (look_ahead | catch_up) begin
      stage_rd_bank <= source.bank;
      stage_rd_addr <= {source.slot, look_ahead | row[2]};
    end
  end

  // WORD REGISTER
  // Every word read is kept, for the rest of its rows and for a row that
  // waited for a credit after its read.
  logic [255:0] word;
  logic         word_arrives;
  logic         word_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_arrives <= 1'b0;
    end else begin
      word_arrives <= stage_rd_valid;
    end
  end

  sme_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_arrives),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= stage_rd_data;
  end

  // DATA STAGE
  logic      data_valid;
  logic      data_first;
  logic      data_fresh;
  logic [1:0] data_sub;
  row_ctrl_t data_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      data_valid <= emit;
      row_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_first <= ~current_valid;
    data_fresh <= stage_rd_valid;
    data_sub <= row[1:0];
    data_ctrl.src_signed <= source.src_signed;
    data_ctrl.wgt_signed <= source.wgt_signed;
    data_ctrl.clear <= source.clear;
    data_ctrl.writeback <= source.writeback;
    data_ctrl.acc_row <= source.acc_row;
    data_ctrl.wb_addr <= source.dst_reg;
    data_ctrl.wb_half <= row[0];
  end

  // ROW REGISTER
  // The weights are taken at the pop. The next pop comes two cycles later at
  // the earliest, when the first row that needs them is already out.
  logic weight_clock;
  logic row_clock;

  sme_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (inst_ready),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    row_weights <= inst_weights;
  end

  sme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (data_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_first <= data_first;
    row_ctrl <= data_ctrl;
    row_data <= data_fresh ? stage_rd_data[63:0] : word[64*data_sub +: 64];
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_stall_tile <= 1'b0;
      evt_stall_credit <= 1'b0;
      evt_stall_empty <= 1'b0;
    end else begin
      evt_stall_tile <= ~emit & ~credit_wait & work_ahead;
      evt_stall_credit <= credit_wait;
      evt_stall_empty <= ~emit & ~credit_wait & ~work_ahead;
    end
  end

  assign evt_row = row_valid;
  assign idle = ~(current_valid | data_valid | row_valid);

endmodule
