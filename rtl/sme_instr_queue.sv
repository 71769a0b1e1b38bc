// Dispatcher port skid buffer followed by the instruction queue.
module sme_instr_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [63:0] disp_instr,
  output logic        queue_valid,
  input  logic        queue_ready,
  output logic [63:0] queue_instr,
  output logic        evt_instr,
  output logic        idle
);

  localparam int DEPTH = 4;

  logic        ready_q;
  logic        skid_read;
  logic        skid_write;
  logic [1:0]  skid_count;
  logic        skid_full;
  logic        push;
  logic        move;
  logic        pop;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [63:0] skid_entry [2];
  logic [63:0] queue_entry [DEPTH];
  logic [1:0]  skid_clock;
  logic [DEPTH-1:0] queue_clock;

  // SKID BUFFER CONTROL
  // The synchronized reset asserts at once, so it also closes the port at
  // the first edge of a reset.
  assign disp_ready = ready_q & port_rst_n;
  assign push = disp_valid & disp_ready;
  assign move = (skid_count != 2'd0) & (queue_count != 3'(DEPTH));

  // disp_valid arrives late, so it only enters the last gates of the full
  // flag.
  assign skid_full = ~move & ((skid_count == 2'd2) | (push & (skid_count == 2'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= '0;
      evt_instr <= 1'b0;
    end else begin
      ready_q <= ~skid_full;
      skid_read <= skid_read ^ move;
      skid_write <= skid_write ^ push;
      skid_count <= skid_count + 2'(push) - 2'(move);
      evt_instr <= push;
    end
  end

  // SKID BUFFER ENTRIES
  for (genvar i = 0; i < 2; i++) begin : skid
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (skid_write == 1'(i))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[i])
    );

    logic [63:0] instr;

    always_ff @(posedge skid_clock[i]) begin
      instr <= disp_instr;
    end

    assign skid_entry[i] = instr;
  end

  // QUEUE CONTROL
  assign pop = queue_valid & queue_ready;
  assign queue_valid = (queue_count != 3'd0);
  assign queue_instr = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + 2'(pop);
      queue_write <= queue_write + 2'(move);
      queue_count <= queue_count + 3'(move) - 3'(pop);
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (move & (queue_write == 2'(i))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[i])
    );

    logic [63:0] instr;

    always_ff @(posedge queue_clock[i]) begin
      instr <= skid_entry[skid_read];
    end

    assign queue_entry[i] = instr;
  end

  assign idle = (skid_count == 2'd0) & ~queue_valid;

endmodule
