// Core side of the register handshake, configuration, status and counters.
module sme_regs (
  input  logic        clk,
  input  logic        rst_n,          // synchronized core reset
  input  logic        scan_en,

  // HANDSHAKE WITH THE SLAVE
  input  logic        reg_req,
  input  logic        reg_tag,
  input  logic [3:0]  reg_addr,       // word index
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_ack_tag,
  output logic [31:0] reg_rdata,
  output logic        core_ready,

  // STATUS AND EVENTS
  input  logic        idle,
  input  logic        evt_instr,
  input  logic        evt_row,
  input  logic        evt_stall_grant,
  input  logic        evt_stall_tile,
  input  logic        evt_stall_credit,
  input  logic        evt_stall_empty
);

  localparam logic [31:0] ID_VALUE = {24'h534DE1, 4'd0, 4'(sme_pkg::CHANNELS)};
  localparam int COUNTERS = 7;

  // CROSSINGS FROM THE SLAVE
  logic request;
  logic tag;

  // Not reset, so that the request line is seen as it is the moment the
  // core leaves reset.
  sme_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_req),
    .q     (request)
  );

  sme_sync #(.RESET_VALUE(1'b0)) u_tag_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_tag),
    .q     (tag)
  );

  // HANDSHAKE
  logic served;
  logic perform;

  // After a reset the core takes no request until it has seen the request
  // line low. A request still up from before the reset is never done: the
  // slave sees core_ready low, ends it with ERROR and drops the line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!request) begin
      core_ready <= 1'b1;
    end
  end

  assign perform = core_ready & request & ~served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else begin
      served <= request & (served | perform);
    end
  end

  // The acknowledge rises a cycle after its tag and data, so that the slave
  // never samples a rising acknowledge beside a changing tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= served;
    end
  end

  // REGISTERS
  logic        count_en;
  logic        count_clear;
  logic [31:0] scratch;
  logic        write_ctrl;
  logic        write_scratch;

  assign write_ctrl = perform & reg_write & (reg_addr == 4'd1);
  assign write_scratch = perform & reg_write & (reg_addr == 4'd3);
  assign count_clear = write_ctrl & reg_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_en <= 1'b1;
    end else if (write_ctrl) begin
      count_en <= reg_wdata[0];
    end
  end

  logic scratch_clock;

  sme_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0] events;

  assign events = {evt_stall_empty,
                   evt_stall_credit,
                   evt_stall_tile,
                   evt_stall_grant,
                   evt_row,
                   evt_instr,
                   ~idle};

  // Each counter's clock runs only in a cycle where it counts or clears. The
  // upper half steps on a flop that marks the lower half full, so no carry
  // runs through all 32 bits in one cycle and every value read is exact.
  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic        clock;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic [31:0] value;

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_clear | (count_en & events[i])),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      if (!rst_n || count_clear) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        high <= high + 16'(low_full);
        low_full <= low == 16'hFFFE;
      end
    end

    assign value = {high, low};
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    if (reg_addr[3]) begin
      case (reg_addr[2:0])
        3'd0:    read_value = counter[0].value;
        3'd1:    read_value = counter[1].value;
        3'd2:    read_value = counter[2].value;
        3'd3:    read_value = counter[3].value;
        3'd4:    read_value = counter[4].value;
        3'd5:    read_value = counter[5].value;
        default: read_value = counter[6].value;
      endcase
    end else begin
      case (reg_addr[2:0])
        3'd0:    read_value = ID_VALUE;
        3'd1:    read_value = {31'd0, count_en};
        3'd3:    read_value = scratch;
        default: read_value = {31'd0, idle};
      endcase
    end
  end

  // Read data and tag take no reset: the slave reads them only beside an
  // acknowledge, which does. Their gate is not held open by the core reset,
  // so that a stale acknowledge still in the slave's synchronizer never
  // meets a changed tag.
  logic answer_clock;

  sme_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (perform),
    .rst_n       (1'b1),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    reg_ack_tag <= tag;
    reg_rdata <= read_value;
  end

endmodule
