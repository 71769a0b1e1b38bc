// AHB-Lite slave on the fabric clock, request side of the register handshake.
module sme_ahb (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // HANDSHAKE WITH THE CORE
  output logic        reg_req,
  output logic        reg_tag,
  output logic [3:0]  reg_addr,     // word index
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_ack_tag,
  input  logic [31:0] reg_rdata,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    LOAD,
    WAIT
  } state_t;

  state_t state;
  state_t state_next;

  logic ack;
  logic ack_tag;
  logic core_ready_seen;

  logic [3:0] phase_addr;
  logic       phase_write;

  // CROSSINGS FROM THE CORE
  sme_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (reg_ack),
    .q     (ack)
  );

  sme_sync #(.RESET_VALUE(1'b0)) u_ack_tag_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (reg_ack_tag),
    .q     (ack_tag)
  );

  // Runs through a fabric reset, so that a transfer in the first cycle
  // after the release already sees the core's true state.
  sme_sync #(.RESET_VALUE(1'b0)) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // ADDRESS PHASE DECODE
  logic take;
  logic size_ok;
  logic mapped;
  logic local_fstat;

  // byte lanes and the sequential bit carry nothing here
  logic unused_bits;
  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0]};

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_ok = ahb_hsize == 3'b010;
  assign local_fstat = ahb_haddr[5:2] == 4'd2;

  always_comb begin
    case (ahb_haddr[5:2])
      4'd5, 4'd6, 4'd7, 4'd15: mapped = 1'b0;
      default:                 mapped = ahb_haddr[11:6] == '0;
    endcase
  end

  // HANDSHAKE
  logic ack_match;
  logic abandon;
  logic load;

  assign ack_match = reg_req & ack & (ack_tag == reg_tag);
  assign abandon = ~core_ready_seen;
  assign load = state == LOAD && ahb_hresetn;

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_LAST: state_next = IDLE;
      ERROR_FIRST: state_next = ERROR_LAST;
      LOAD: state_next = WAIT;
      default: begin
        if (abandon) begin
          state_next = ERROR_FIRST;
        end else if (ack_match) begin
          state_next = IDLE;
        end
      end
    endcase

    if (take) begin
      if (!size_ok || !mapped) begin
        state_next = ERROR_FIRST;
      end else if (local_fstat) begin
        state_next = IDLE;
      end else if (!core_ready_seen) begin
        state_next = ERROR_FIRST;
      end else begin
        state_next = LOAD;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The address phase is kept apart from the held fields, which change only
  // in the data phase. By then a fabric reset or an abandoned access lies at
  // least two cycles back, and the core has stopped sampling the old ones.
  always_ff @(posedge hclk) begin
    if (take) begin
      phase_addr <= ahb_haddr[5:2];
      phase_write <= ahb_hwrite;
    end
  end

  // HELD FIELDS, NO RESET
  // Their gate is not held open by the fabric reset, because the core may
  // still be sampling them for an access that the reset abandons.
  logic held_clock;

  sme_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (load),
    .rst_n       (1'b1),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    reg_addr <= phase_addr;
    reg_write <= phase_write;
    reg_wdata <= ahb_hwdata;
  end

  // The tag survives a fabric reset alone, so that a late acknowledge of an
  // abandoned access never matches the next request. It is cleared only when
  // the core is in reset as well and nothing can be in flight.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn && !core_ready_seen) begin
      reg_tag <= 1'b0;
    end else if (load) begin
      reg_tag <= ~reg_tag;
    end
  end

  // Raised a cycle after the tag changes, and only once the acknowledge of
  // the previous access has fallen.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      reg_req <= 1'b0;
    end else if (state != WAIT || abandon || ack_match) begin
      reg_req <= 1'b0;
    end else if (!ack) begin
      reg_req <= 1'b1;
    end
  end

  // RESPONSE
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (take && !ahb_hwrite && size_ok && mapped && local_fstat) begin
      ahb_hrdata <= {31'd0, ~core_ready_seen};
    end else if (state == WAIT && !abandon && ack_match && !reg_write) begin
      ahb_hrdata <= reg_rdata;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  assign ahb_hreadyout = state == IDLE || state == ERROR_LAST;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST;

endmodule
