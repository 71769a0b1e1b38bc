// Weight-stationary systolic array with its carry-save resolve stage.
module sme_array
  import sme_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            row_valid,
  input  logic                            row_first,
  input  logic [63:0]                     row_data,
  input  logic [255:0]                    row_weights,
  input  row_ctrl_t                       row_ctrl,
  output logic                            sum_valid,
  output logic [CHANNELS-1:0][PSUM_W-1:0] sum_data,
  output row_ctrl_t                       sum_ctrl,
  output logic                            idle
);

  localparam int SLICE_W = 8 * CHANNELS;

  // ROW VALID
  // Stage d holds a row after PE d has added its products.
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      sum_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], row_valid};
      sum_valid <= stage_valid[STAGES-1];
    end
  end

  assign idle = ~(|stage_valid | sum_valid);

  // CLOCK GATES
  // Stage d loads when a row enters it. Weight group g loads when the first
  // row of an instruction enters stage g, and holds the slices that the row
  // carries on and the weights of PE g+1 (group 0 also those of PE 0).
  logic [STAGES:0]   stage_enable;
  logic [STAGES:0]   stage_clock;
  logic [STAGES-2:0] weight_enable;
  logic [STAGES-2:0] weight_clock;

  assign stage_enable = {stage_valid, row_valid};
  assign weight_enable[0] = row_valid & row_first;

  for (genvar g = 1; g < STAGES - 1; g++) begin : weight_load
    assign weight_enable[g] = stage_valid[g-1] & first_flag[g-1].value;
  end

  for (genvar k = 0; k <= STAGES; k++) begin : stage_gate
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );
  end

  for (genvar g = 0; g < STAGES - 1; g++) begin : weight_gate
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_enable[g]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clock[g])
    );
  end

  // FIRST ROW FLAGS
  for (genvar d = 0; d < STAGES - 2; d++) begin : first_flag
    logic value;

    if (d == 0) begin : head
      always_ff @(posedge stage_clock[0]) begin
        value <= row_first;
      end
    end else begin : body
      always_ff @(posedge stage_clock[d]) begin
        value <= first_flag[d-1].value;
      end
    end
  end

  // SOURCE BYTES
  // Byte j travels with its row until PE j takes it.
  logic [7:0] source_byte [STAGES];

  assign source_byte[0] = row_data[7:0];

  for (genvar j = 1; j < STAGES; j++) begin : byte_line
    for (genvar m = 0; m < j; m++) begin : hop
      logic [7:0] value;

      if (m == 0) begin : head
        always_ff @(posedge stage_clock[0]) begin
          value <= row_data[8*j +: 8];
        end
      end else begin : body
        always_ff @(posedge stage_clock[m]) begin
          value <= hop[m-1].value;
        end
      end
    end

    assign source_byte[j] = hop[j-1].value;
  end

  // STATIONARY WEIGHTS
  // Slice s travels with the first row of an instruction until stage s-1
  // takes that row, and is held for PE s from then on.
  logic [SLICE_W-1:0] stage_weight [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : weight_line
    logic [SLICE_W-1:0] held;

    if (s < 2) begin : direct
      always_ff @(posedge weight_clock[0]) begin
        held <= row_weights[SLICE_W*s +: SLICE_W];
      end
    end else begin : carried
      for (genvar m = 0; m < s - 1; m++) begin : hop
        logic [SLICE_W-1:0] value;

        if (m == 0) begin : head
          always_ff @(posedge weight_clock[0]) begin
            value <= row_weights[SLICE_W*s +: SLICE_W];
          end
        end else begin : body
          always_ff @(posedge weight_clock[m]) begin
            value <= hop[m-1].value;
          end
        end
      end

      always_ff @(posedge weight_clock[s-1]) begin
        held <= hop[s-2].value;
      end
    end
  end

  // The first row of an instruction meets PE 0 before its weights are held.
  assign stage_weight[0] = row_first ? row_weights[SLICE_W-1:0] : weight_line[0].held;

  for (genvar s = 1; s < STAGES; s++) begin : weight_tap
    assign stage_weight[s] = weight_line[s].held;
  end

  // FIXED PARTIAL SUM BITS
  // Stage 0 starts from a zero pair, so the correction constant leaves its
  // top sum bits at one and several carry bits at zero for every operand
  // (checked over all operands and signedness). Every carry word is shifted
  // up one place from a row whose own low bit is zero, so its two low bits
  // are zero at every stage.
  localparam logic [PSUM_W-1:0] HEAD_SUM_FIXED = 21'h1E_0000;
  localparam logic [PSUM_W-1:0] HEAD_CARRY_FIXED = 21'h1C_003F;
  localparam logic [PSUM_W-1:0] LOW_CARRY_FIXED = 21'h00_0003;

  // PROCESSING STAGES
  for (genvar d = 0; d < STAGES; d++) begin : stage
    row_ctrl_t                       ctrl_in;
    logic [CHANNELS-1:0][PSUM_W-1:0] sum_in;
    logic [CHANNELS-1:0][PSUM_W-1:0] carry_in;
    logic [CHANNELS-1:0][PSUM_W-1:0] sum_next;
    logic [CHANNELS-1:0][PSUM_W-1:0] carry_next;
    row_ctrl_t                       ctrl;
    logic [CHANNELS-1:0][PSUM_W-1:0] sum;
    logic [CHANNELS-1:0][PSUM_W-1:0] carry;

    if (d == 0) begin : head
      assign ctrl_in = row_ctrl;
      assign sum_in = '0;
      assign carry_in = '0;
    end else begin : body
      assign ctrl_in = stage[d-1].ctrl;
      assign sum_in = stage[d-1].sum;
      assign carry_in = stage[d-1].carry;
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : channel
      sme_pe u_pe (
        .source        (source_byte[d]),
        .source_signed (ctrl_in.src_signed),
        .weight        (stage_weight[d][8*c +: 8]),
        .weight_signed (ctrl_in.wgt_signed),
        .sum_in        (sum_in[c]),
        .carry_in      (carry_in[c]),
        .sum_out       (sum_next[c]),
        .carry_out     (carry_next[c])
      );
    end

    always_ff @(posedge stage_clock[d]) begin
      ctrl <= ctrl_in;
    end

    // Fixed bits of the carry-save pair take no flop.
    localparam logic [PSUM_W-1:0] SUM_FIXED = (d == 0) ? HEAD_SUM_FIXED : '0;
    localparam logic [PSUM_W-1:0] CARRY_FIXED = (d == 0) ? HEAD_CARRY_FIXED : LOW_CARRY_FIXED;

    for (genvar c = 0; c < CHANNELS; c++) begin : word
      for (genvar b = 0; b < PSUM_W; b++) begin : position
        if (SUM_FIXED[b]) begin : sum_one
          assign sum[c][b] = 1'b1;
        end else begin : sum_flop
          logic held;

          always_ff @(posedge stage_clock[d]) begin
            held <= sum_next[c][b];
          end

          assign sum[c][b] = held;
        end

        if (CARRY_FIXED[b]) begin : carry_zero
          assign carry[c][b] = 1'b0;
        end else begin : carry_flop
          logic held;

          always_ff @(posedge stage_clock[d]) begin
            held <= carry_next[c][b];
          end

          assign carry[c][b] = held;
        end
      end
    end
  end

  // RESOLVE
  always_ff @(posedge stage_clock[STAGES]) begin
    sum_ctrl <= stage[STAGES-1].ctrl;
    for (int c = 0; c < CHANNELS; c++) begin
      sum_data[c] <= stage[STAGES-1].sum[c] + stage[STAGES-1].carry[c];
    end
  end

endmodule
