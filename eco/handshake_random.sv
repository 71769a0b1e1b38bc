// Random probe of the register handshake of release 1.2.
//
// One AHB-Lite master, alone on the bus (hready is the slave's hreadyout), runs register transfers back to back
// while core resets of one to three core edges and fabric resets of one fabric cycle land at random moments. The
// core clock runs at one of the handshake cases' periods (+period_ns) with a random phase; +seed sets every draw.
//
// A run fails on:
// - a transfer that gets no response within 20,000 fabric cycles (a hang);
// - an ID or FSTAT read that ends OKAY with other data than its own;
// - a request raised while the slave's synchronized acknowledge is high. The handshake is four-phase: a new request
//   rises only once the acknowledge of the last one has fallen, or the core can keep the old acknowledge up under
//   the new request. Judged on the slave's own signals, before each fabric edge.
// It prints "RANDOM PASS" or "RANDOM FAIL" with the first reason, and counts.
module handshake_random;
  localparam logic [31:0] ID_EXPECTED = 32'h534D_E114;
  localparam int TRANSFERS = 600;
  localparam int HANG_CYCLES = 20000;

  logic clk = 1'b0, rst_n = 1'b0, hclk = 1'b0, ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0, ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = 3'd2, ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic disp_valid = 1'b0, rf_rd_gnt = 1'b0, rf_wr_ready = 1'b1, scan_en = 1'b0, test_mode = 1'b0;
  logic [63:0] disp_instr = '0;
  logic [255:0] rf_rd_data = '0;
  logic [7:0] scan_in = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout, ahb_hresp, disp_ready, disp_idle, rf_rd_req, rf_wr_valid, rf_wr_half;
  logic [6:0] rf_rd_addr, rf_wr_addr;
  logic [127:0] rf_wr_data;
  logic [7:0] scan_out;
  wire ahb_hready = ahb_hreadyout;

  sme dut (.*);

  int seed = 1;
  real period_ns = 10.0;
  int transfers = 0, errors = 0, core_resets = 0, fabric_resets = 0, requests = 0;
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) first_failure = $sformatf("%s at %0.3f ns", reason, $realtime);
  endfunction

  // FABRIC CLOCK: 400 MHz
  always #1.25 hclk = ~hclk;

  // CORE CLOCK
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    process::self().srandom(seed);
    $display("test random, seed %0d, period %0.4f ns", seed, period_ns);
    #(($urandom % 1000) * period_ns / 1000.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CORE RESET: both resets start asserted; then pulses of one to three core edges
  initial begin
    process::self().srandom(seed * 3 + 1);
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    forever begin
      repeat (2 + $urandom % 60) @(posedge clk);
      #0.1 rst_n = 1'b0;
      core_resets++;
      repeat (1 + $urandom % 3) @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
  end

  // FABRIC RESET: released after the core's, then pulses of one fabric cycle
  initial begin
    process::self().srandom(seed * 5 + 2);
    repeat (8) @(posedge hclk);
    wait (rst_n);
    repeat (4) @(posedge hclk);
    #0.1 ahb_hresetn = 1'b1;
    forever begin
      repeat (3 + $urandom % 200) @(posedge hclk);
      #0.1 ahb_hresetn = 1'b0;
      fabric_resets++;
      @(posedge hclk);
      #0.1 ahb_hresetn = 1'b1;
    end
  end

  // FOUR-PHASE RULE, on the values before each fabric edge
  logic req_before = 1'b0, ack_before = 1'b0;
  always @(posedge hclk) begin
    if (req_before === 1'b0 && dut.u_ahb.reg_req === 1'b1) begin
      requests++;
      if (ack_before !== 1'b0) fail("request raised under acknowledge");
    end
    req_before = dut.u_ahb.reg_req;
    ack_before = dut.u_ahb.ack;
  end

  // MASTER: transfers to ID, CTRL, FSTAT and SCRATCH, reads and writes
  initial begin
    int waited;
    logic [11:0] address;
    logic write;
    process::self().srandom(seed * 7 + 3);
    wait (ahb_hresetn);
    repeat (20) @(posedge hclk);
    while (transfers < TRANSFERS && failures == 0) begin
      @(posedge hclk);
      #0.1;
      if (!ahb_hresetn || !ahb_hreadyout) continue;
      address = 12'(4 * ($urandom % 4));
      write = address != 12'h000 && address != 12'h008 && ($urandom % 2);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = $urandom;
      waited = 0;
      while (ahb_hresetn && !ahb_hreadyout && waited < HANG_CYCLES) begin
        @(posedge hclk);
        #0.1;
        waited++;
      end
      if (!ahb_hresetn) continue;  // the fabric reset ends the transfer
      transfers++;
      if (waited >= HANG_CYCLES) begin
        fail($sformatf("no response to transfer %0d after %0d fabric cycles", transfers, HANG_CYCLES));
      end else if (ahb_hresp) begin
        errors++;
      end else if (!write && address == 12'h000 && ahb_hrdata !== ID_EXPECTED) begin
        fail($sformatf("ID read returned 0x%08h", ahb_hrdata));
      end else if (!write && address == 12'h008 && ahb_hrdata[31:1] !== '0) begin
        fail($sformatf("FSTAT read returned 0x%08h", ahb_hrdata));
      end
    end
    $display("random: %0d transfers, %0d ended with ERROR, %0d requests, %0d core resets, %0d fabric resets",
             transfers, errors, requests, core_resets, fabric_resets);
    if (failures == 0) $display("RANDOM PASS");
    else $display("RANDOM FAIL: %s", first_failure);
    $finish;
  end
endmodule
