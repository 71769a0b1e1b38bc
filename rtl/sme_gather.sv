// Region gather from the GRF into the staging banks and the weight queue.
module sme_gather
  import sme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         queue_valid,
  output logic         queue_ready,
  input  logic [63:0]  queue_instr,
  output logic         rf_rd_req,
  output logic [6:0]   rf_rd_addr,
  input  logic         rf_rd_gnt,
  input  logic [255:0] rf_rd_data,
  output logic         stage_wr_valid,
  input  logic         stage_wr_ready,
  output logic         stage_wr_bank,
  output logic [5:0]   stage_wr_addr,
  output logic [255:0] stage_wr_data,
  output logic         inst_valid,
  input  logic         inst_ready,
  output logic         inst_staged,
  output inst_ctrl_t   inst_ctrl,
  output logic [255:0] inst_weights,
  output logic         evt_stall_grant,
  output logic         idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BUFFER_DEPTH = 4;

  // From this stride on, consecutive rows never share a register.
  localparam logic [7:0] ROW_MODE_STRIDE = 8'd40;

  // A row whose byte offset is above this reaches into the next register.
  localparam logic [4:0] LAST_WHOLE_OFFSET = 5'd24;

  /* verilator lint_off UNUSEDSIGNAL */
  instr_t incoming;  // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */

  logic         intake;
  logic [2:0]   queue_count;
  logic [5:0]   tile_count;
  logic [1:0]   alloc_pointer;
  logic [1:0]   fill_pointer;
  logic [1:0]   head_pointer;
  logic [QUEUE_DEPTH-1:0] staged;
  inst_ctrl_t   entry_ctrl [QUEUE_DEPTH];
  logic [4:0]   entry_offset [QUEUE_DEPTH];
  logic [7:0]   entry_stride [QUEUE_DEPTH];
  logic [255:0] entry_weights [QUEUE_DEPTH];

  logic         capture_held;
  logic [255:0] capture_data;
  logic         weight_arrives;

  logic [1:0]   release_count;
  logic         tile_done;
  logic         stage_wr_last;
  logic [1:0]   stage_wr_pointer;

  // INTAKE
  // An instruction takes its weight queue entry at once and waits there
  // until the sequencer comes to it, so the dispatcher port is paced by the
  // feeder alone.
  logic [3:0] region_regs;
  logic       row_mode;
  logic [1:0] seq_pointer;
  logic [2:0] seq_waiting;
  logic [6:0] entry_weight_reg [QUEUE_DEPTH];
  logic [6:0] entry_source_reg [QUEUE_DEPTH];
  logic       entry_row_mode [QUEUE_DEPTH];
  logic [3:0] entry_left [QUEUE_DEPTH];

  assign incoming = instr_t'(queue_instr);
  assign queue_ready = (queue_count != 3'(QUEUE_DEPTH));
  assign intake = queue_valid & queue_ready;

  // Registers after src_reg up to the last byte of the region. Only used
  // below ROW_MODE_STRIDE, so six stride bits are enough.
  assign region_regs = 4'((9'(incoming.src_offset) + 9'(incoming.rows_m1 * incoming.src_stride[5:0]) + 9'd7) >> 5);
  assign row_mode = (incoming.src_stride >= ROW_MODE_STRIDE);

  // READ SEQUENCER
  // Below ROW_MODE_STRIDE every register from src_reg to the last row's
  // last register is read. From it on, each row's first register is read,
  // and the next one when the row straddles.
  logic       seq_busy;
  logic       seq_row_mode;
  logic [6:0] seq_reg;
  logic [4:0] seq_offset;
  logic       seq_upper;
  logic [3:0] seq_left;
  logic [7:0] seq_stride;
  logic       seq_straddle;
  logic       seq_last;
  logic [2:0] source_free;
  logic       credit_ok;
  logic       source_candidate;
  logic       weight_candidate;
  logic       candidate;
  logic [6:0] candidate_addr;
  logic       request_q;
  logic       request_weight;
  logic       request_free;
  logic       load;
  logic [2:0] waiting_after;
  logic [2:0] free_after;

  assign seq_straddle = (seq_offset > LAST_WHOLE_OFFSET);
  assign seq_last = (seq_left == 4'd0) & (~seq_row_mode | seq_upper | ~seq_straddle);

  // A buffer entry freed by the extractor in this cycle can take the next
  // read at once, which keeps R = 8 packed regions back to back.
  assign credit_ok = (source_free != 3'd0) | (release_count != 2'd0);
  assign source_candidate = seq_busy & credit_ok;
  assign weight_candidate = ~seq_busy & (seq_waiting != 3'd0);
  assign candidate = source_candidate | weight_candidate;
  assign candidate_addr = seq_busy ? seq_reg + 7'(seq_upper) : entry_weight_reg[seq_pointer];

  // The grant goes straight into the request register's load, so a taken
  // request is replaced at the next edge. Every next state that depends on
  // it is formed in advance, and the grant only selects it.
  assign request_free = ~request_q | rf_rd_gnt;
  assign load = request_free & candidate;
  assign waiting_after = seq_waiting + 3'(intake);
  assign free_after = source_free + 3'(release_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      seq_busy <= 1'b0;
      seq_pointer <= '0;
      seq_waiting <= '0;
      source_free <= 3'(BUFFER_DEPTH + 1);
    end else begin
      if (request_free) begin
        request_q <= candidate;
      end
      if (load) begin
        seq_busy <= ~seq_busy | ~seq_last;
      end
      if (request_free & weight_candidate) begin
        seq_pointer <= seq_pointer + 2'd1;
        seq_waiting <= waiting_after - 3'd1;
      end else begin
        seq_waiting <= waiting_after;
      end
      if (request_free & source_candidate) begin
        source_free <= free_after - 3'd1;
      end else begin
        source_free <= free_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      rf_rd_addr <= candidate_addr;
      request_weight <= weight_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (weight_candidate) begin
        seq_row_mode <= entry_row_mode[seq_pointer];
        seq_reg <= entry_source_reg[seq_pointer];
        seq_offset <= entry_offset[seq_pointer];
        seq_upper <= 1'b0;
        seq_left <= entry_left[seq_pointer];
        seq_stride <= entry_stride[seq_pointer];
      end else if (seq_row_mode & ~seq_upper & seq_straddle) begin
        seq_upper <= 1'b1;
      end else if (seq_row_mode) begin
        {seq_reg, seq_offset} <= {seq_reg, seq_offset} + 12'(seq_stride);
        seq_upper <= 1'b0;
        seq_left <= seq_left - 4'd1;
      end else begin
        seq_reg <= seq_reg + 7'd1;
        seq_left <= seq_left - 4'd1;
      end
    end
  end

  // Gated by the reset itself, which asserts at once, so that no read is
  // taken at the first edge of a reset.
  assign rf_rd_req = request_q & port_rst_n;

  // TAG PIPE AND CAPTURE
  // Weights are captured straight into their weight queue entry, and source
  // registers into the capture register.
  logic tag1_valid;
  logic tag1_weight;
  logic tag2_valid;
  logic tag2_weight;
  logic source_arrives;
  logic capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      evt_stall_grant <= 1'b0;
    end else begin
      tag1_valid <= request_q & rf_rd_gnt;
      tag2_valid <= tag1_valid;
      evt_stall_grant <= request_q & ~rf_rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    tag1_weight <= request_weight;
    tag2_weight <= tag1_weight;
  end

  assign weight_arrives = tag2_valid & tag2_weight;
  assign source_arrives = tag2_valid & ~tag2_weight;

  sme_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (source_arrives),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= rf_rd_data;
  end

  // SOURCE BUFFER
  // The capture register is a fifth place: a register stays there until a
  // buffer entry is free. source_free, kept by the sequencer, counts the
  // places neither filled nor owed to a read in flight, so a held register
  // is never overwritten.
  logic [1:0]   source_write;
  logic [1:0]   source_head;
  logic [2:0]   source_count;
  logic         move;
  logic [255:0] source_data [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_clock;

  assign move = capture_held & ((source_count != 3'(BUFFER_DEPTH)) | (release_count != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_held <= 1'b0;
      source_write <= '0;
      source_head <= '0;
      source_count <= '0;
    end else begin
      capture_held <= source_arrives | (capture_held & ~move);
      source_write <= source_write + 2'(move);
      source_head <= source_head + release_count;
      source_count <= source_count + 3'(move) - 3'(release_count);
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : buffer
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (move & (source_write == 2'(i))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[i])
    );

    logic [255:0] data;

    always_ff @(posedge buffer_clock[i]) begin
      data <= capture_data;
    end

    assign source_data[i] = data;
  end

  // WEIGHT QUEUE
  logic                   pop;
  logic [QUEUE_DEPTH-1:0] ctrl_clock;
  logic [QUEUE_DEPTH-1:0] weight_clock;

  assign pop = inst_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      tile_count <= '0;
      alloc_pointer <= '0;
      fill_pointer <= '0;
      head_pointer <= '0;
    end else begin
      queue_count <= queue_count + 3'(intake) - 3'(pop);
      tile_count <= tile_count + 6'(intake);
      alloc_pointer <= alloc_pointer + 2'(intake);
      fill_pointer <= fill_pointer + 2'(weight_arrives);
      head_pointer <= head_pointer + 2'(pop);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue
    logic allocate;
    logic fill;

    assign allocate = intake & (alloc_pointer == 2'(i));
    assign fill = weight_arrives & (fill_pointer == 2'(i));

    // Tiles alternate between the banks, and each bank is a ring of slots.
    sme_clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (allocate),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clock[i])
    );

    inst_ctrl_t ctrl;
    logic [4:0] offset;
    logic [7:0] stride;
    logic [6:0] weight_reg;
    logic [6:0] source_reg;
    logic       region_row_mode;
    logic [3:0] left;

    always_ff @(posedge ctrl_clock[i]) begin
      ctrl.rows_m1 <= incoming.rows_m1;
      ctrl.src_signed <= incoming.src_signed;
      ctrl.wgt_signed <= incoming.wgt_signed;
      ctrl.clear <= incoming.clear;
      ctrl.writeback <= incoming.writeback;
      ctrl.acc_row <= incoming.acc_row;
      ctrl.dst_reg <= incoming.dst_reg;
      ctrl.bank <= tile_count[0];
      ctrl.slot <= tile_count[5:1];
      offset <= incoming.src_offset;
      stride <= incoming.src_stride;
      weight_reg <= incoming.wgt_reg;
      source_reg <= incoming.src_reg;
      region_row_mode <= row_mode;
      left <= row_mode ? 4'(incoming.rows_m1) : region_regs;
    end

    assign entry_ctrl[i] = ctrl;
    assign entry_offset[i] = offset;
    assign entry_stride[i] = stride;
    assign entry_weight_reg[i] = weight_reg;
    assign entry_source_reg[i] = source_reg;
    assign entry_row_mode[i] = region_row_mode;
    assign entry_left[i] = left;

    sme_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (fill),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clock[i])
    );

    logic [255:0] weights;

    always_ff @(posedge weight_clock[i]) begin
      weights <= rf_rd_data;
    end

    assign entry_weights[i] = weights;

    // The flag is cleared on allocation, so it is stale after a pop and
    // only means something with inst_valid.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged[i] <= 1'b0;
      end else if (allocate) begin
        staged[i] <= 1'b0;
      end else if (tile_done & (stage_wr_pointer == 2'(i))) begin
        staged[i] <= 1'b1;
      end
    end
  end

  assign inst_valid = (queue_count != 3'd0);
  assign inst_staged = staged[head_pointer];
  assign inst_ctrl = entry_ctrl[head_pointer];
  assign inst_weights = entry_weights[head_pointer];

  // EXTRACTOR, SELECT STAGE
  // Row r of the instruction at extract_pointer starts at byte
  // extract_offset of the buffer's head entry. The stage picks the 16 bytes
  // from the row's 8-byte group on, joining the next entry for a straddle.
  logic [1:0]   extract_pointer;
  logic [2:0]   extract_row;
  logic [4:0]   extract_next_offset;
  logic [6:0]   extract_stride;
  logic [4:0]   extract_offset;
  logic         extract_straddle;
  logic         extract_last;
  logic [6:0]   extract_step;
  logic [2:0]   extract_held;
  logic         extract_ready;
  logic [1:0]   release_span;
  logic         extract_fire;
  logic [255:0] head_bytes;
  logic [63:0]  next_bytes;
  logic [319:0] window;
  logic         select_clock;
  logic         select_valid;
  logic [127:0] select_data;
  logic [2:0]   select_byte;
  logic [1:0]   select_slot;
  logic         select_word;
  logic         select_last;
  logic [1:0]   select_pointer;
  logic         select_complete;
  logic         select_fire;

  assign extract_stride = entry_stride[extract_pointer][6:0];
  assign extract_offset = (extract_row == 3'd0) ? entry_offset[extract_pointer] : extract_next_offset;
  assign extract_straddle = (extract_offset > LAST_WHOLE_OFFSET);
  assign extract_last = (extract_row == entry_ctrl[extract_pointer].rows_m1);

  // Only bits 4:0 matter from ROW_MODE_STRIDE on, so the sum may wrap.
  assign extract_step = 7'(extract_offset) + 7'(extract_stride);

  // Entries to release after the row: the registers between this row's
  // first register and the next row's, or every entry still held after the
  // instruction's last row.
  assign release_span = (extract_last | entry_row_mode[extract_pointer]) ? 2'd1 + 2'(extract_straddle) : extract_step[6:5];
  assign release_count = extract_fire ? release_span : 2'd0;

  // The capture register follows the buffer entries in order and serves as
  // the head or the next entry when they run out. This saves a cycle between
  // freeing a place and using its new data, which chains of R = 5 regions
  // over three registers need.
  // Written so that an unallocated entry's unknown offset cannot reach the
  // extractor's state while no source register is present.
  assign extract_held = source_count + 3'(capture_held);
  assign extract_ready = (extract_held != 3'd0) & (~extract_straddle | (extract_held != 3'd1));
  assign extract_fire = extract_ready & (~select_valid | select_fire);
  assign head_bytes = (source_count == 3'd0) ? capture_data : source_data[source_head];
  assign next_bytes = (source_count == 3'd1) ? capture_data[63:0] : source_data[source_head + 2'd1][63:0];
  assign window = {next_bytes, head_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_pointer <= '0;
      extract_row <= '0;
      select_valid <= 1'b0;
    end else begin
      if (extract_fire) begin
        extract_pointer <= extract_pointer + 2'(extract_last);
        extract_row <= extract_last ? 3'd0 : extract_row + 3'd1;
      end
      select_valid <= extract_fire | (select_valid & ~select_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (extract_fire) begin
      extract_next_offset <= extract_step[4:0];
    end
  end

  sme_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (extract_fire),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_data <= window[64*extract_offset[4:3] +: 128];
    select_byte <= extract_offset[2:0];
    select_slot <= extract_row[1:0];
    select_word <= extract_row[2];
    select_last <= extract_last;
    select_pointer <= extract_pointer;
  end

  // EXTRACTOR, BYTE STAGE AND PACKER
  // Rows 0 to 2 of a word wait in the packer. The row that ends a word goes
  // with them into the write register, which holds the word while the
  // feeder has its bank.
  logic [63:0]  row_bytes;
  logic [63:0]  packed_row [3];
  logic [2:0]   packer_clock;
  logic         write_free;
  logic         write_load;
  logic         write_clock;

  assign row_bytes = select_data[8*select_byte +: 64];
  assign select_complete = (select_slot == 2'd3) | select_last;
  assign write_free = ~stage_wr_valid | stage_wr_ready;
  assign select_fire = select_valid & (~select_complete | write_free);
  assign write_load = select_valid & select_complete & write_free;

  for (genvar i = 0; i < 3; i++) begin : packer
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (select_valid & (select_slot == 2'(i))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (packer_clock[i])
    );

    logic [63:0] row;

    always_ff @(posedge packer_clock[i]) begin
      row <= row_bytes;
    end

    assign packed_row[i] = row;
  end

  sme_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Slots after the row that ends a short word take stale bytes, which the
  // feeder never reads.
  always_ff @(posedge write_clock) begin
    for (int i = 0; i < 3; i++) begin
      stage_wr_data[64*i +: 64] <= (select_slot == 2'(i)) ? row_bytes : packed_row[i];
    end
    stage_wr_data[255:192] <= row_bytes;
    stage_wr_bank <= entry_ctrl[select_pointer].bank;
    stage_wr_addr <= {entry_ctrl[select_pointer].slot, select_word};
    stage_wr_last <= select_last;
    stage_wr_pointer <= select_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_wr_valid <= 1'b0;
    end else begin
      stage_wr_valid <= write_load | (stage_wr_valid & ~stage_wr_ready);
    end
  end

  assign tile_done = stage_wr_valid & stage_wr_ready & stage_wr_last;

  // Every instruction holds its weight queue entry from intake to pop.
  assign idle = (queue_count == 3'd0);

endmodule
