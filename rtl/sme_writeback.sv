// Writeback FIFO and the GRF write port, with one credit returned per write.
module sme_writeback
  import sme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         wb_valid,
  input  logic [6:0]   wb_addr,
  input  logic         wb_half,
  input  logic [127:0] wb_data,
  output logic         rf_wr_valid,
  input  logic         rf_wr_ready,
  output logic [6:0]   rf_wr_addr,
  output logic         rf_wr_half,
  output logic [127:0] rf_wr_data,
  output logic         credit_return,
  output logic         idle
);

  // The output register is the last of the WB_DEPTH rows.
  localparam int ENTRIES = WB_DEPTH - 1;
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  typedef struct packed {
    logic [6:0]   addr;
    logic         half;
    logic [127:0] data;
  } write_t;

  write_t               incoming;
  logic [ENTRIES-1:0]   write_select;
  logic [ENTRIES-1:0]   read_select;
  logic [COUNT_W-1:0]   count;
  logic                 stored;
  logic                 output_valid;
  logic                 output_free;
  logic                 load;
  logic [ENTRIES-1:0]   entry_clock;
  logic                 output_clock;
  write_t               entry [ENTRIES];
  write_t               head;
  write_t               output_entry;

  assign incoming = '{addr: wb_addr, half: wb_half, data: wb_data};

  // HANDSHAKE
  // Every arriving row is written to an entry. When the FIFO is empty and
  // the output register is free, the row is also loaded straight into the
  // output register and its entry is read out at once.
  assign stored = (count != '0);
  assign output_free = ~output_valid | rf_wr_ready;
  assign load = output_free & (stored | wb_valid);
  // POINTERS
  // One-hot rings, so that an entry's gate and the read select come
  // straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      count <= '0;
      output_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (wb_valid) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (load) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count + COUNT_W'(wb_valid) - COUNT_W'(load);
      output_valid <= load | (output_valid & ~rf_wr_ready);
      credit_return <= output_valid & rf_wr_ready;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : slot
    write_t value;

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (wb_valid & write_select[i]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      value <= incoming;
    end

    assign entry[i] = value;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | (entry[i] & {$bits(write_t){read_select[i]}});
    end
  end

  // OUTPUT REGISTER
  sme_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_entry <= stored ? head : incoming;
  end

  // Gated by the reset itself, which asserts at once, so that no write is
  // taken at the first edge of a reset.
  assign rf_wr_valid = output_valid & port_rst_n;
  assign rf_wr_addr = output_entry.addr;
  assign rf_wr_half = output_entry.half;
  assign rf_wr_data = output_entry.data;

  // A row is stored only behind a valid output register.
  assign idle = ~output_valid;

endmodule
