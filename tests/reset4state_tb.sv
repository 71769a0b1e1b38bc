// Four-state check that every control output of sme is known during and after reset.
`timescale 1ns/1ps

module reset4state_tb;

  localparam real CLK_HALF = 0.46875;
  localparam real HCLK_HALF = 1.25;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b0;

  logic disp_valid = 1'b0;
  logic [63:0] disp_instr = '0;
  logic rf_rd_gnt = 1'b0;
  logic [255:0] rf_rd_data = '0;
  logic rf_wr_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire disp_ready;
  wire disp_idle;
  wire rf_rd_req;
  wire [6:0] rf_rd_addr;
  wire rf_wr_valid;
  wire [6:0] rf_wr_addr;
  wire rf_wr_half;
  wire [127:0] rf_wr_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  sme dut (.*);

  always #CLK_HALF clk = ~clk;

  initial begin
    #0.3;
    forever #HCLK_HALF hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  localparam int SIGNALS = 7;
  string names [SIGNALS] = '{"disp_ready", "disp_idle", "rf_rd_req", "rf_wr_valid",
                             "ahb_hreadyout", "ahb_hresp", "scan_out"};
  int unknown [SIGNALS];
  int wrong [SIGNALS];
  string first [SIGNALS];

  function automatic logic [7:0] sample(int index);
    case (index)
      0: return {7'b0, disp_ready};
      1: return {7'b0, disp_idle};
      2: return {7'b0, rf_rd_req};
      3: return {7'b0, rf_wr_valid};
      4: return {7'b0, ahb_hreadyout};
      5: return {7'b0, ahb_hresp};
      default: return scan_out;
    endcase
  endfunction

  function automatic void expect_known(int index, string phase);
    if ($isunknown(sample(index))) begin
      unknown[index]++;
      if (first[index] == "")
        first[index] = $sformatf("%s at %0.3f ns", phase, $realtime);
    end
  endfunction

  function automatic void expect_value(int index, logic value, string phase);
    if (sample(index) !== {7'b0, value}) begin
      wrong[index]++;
      if (first[index] == "")
        first[index] = $sformatf("%s: %b at %0.3f ns", phase, sample(index), $realtime);
    end
  endfunction

  string check = "reset4state";

  initial begin
    void'($value$plusargs("check=%s", check));

    // POWER-UP, BOTH DOMAINS UNKNOWN
    repeat (4) @(posedge clk);

    // CORE RESET ASSERTED BETWEEN EDGES
    // The handshake outputs are gated low from the second rising edge after the fall.
    #0.2 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.05;
    foreach (names[i])
      if (i <= 3)
        expect_value(i, 1'b0, "two edges after the fall of rst_n");

    // BOTH RESETS HELD
    repeat (6) @(posedge hclk);
    #0.1;
    foreach (names[i])
      if (i != 6)
        expect_known(i, "in reset");
    expect_value(0, 1'b0, "in reset");
    expect_value(1, 1'b0, "in reset");
    expect_value(2, 1'b0, "in reset");
    expect_value(3, 1'b0, "in reset");
    expect_value(4, 1'b1, "in fabric reset");
    expect_value(5, 1'b0, "in fabric reset");

    // RELEASE
    @(posedge hclk);
    #0.1 ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // AFTER RESET, AT EVERY EDGE OF EITHER CLOCK
    fork
      repeat (40) begin
        @(posedge clk);
        #0.1;
        foreach (names[i])
          expect_known(i, "after reset");
      end
      repeat (16) begin
        @(posedge hclk);
        #0.1;
        foreach (names[i])
          expect_known(i, "after reset");
      end
    join

    // RESULTS
    foreach (names[i]) begin
      if (unknown[i] == 0 && wrong[i] == 0)
        $display("PASS\t%s.%s\t0\tknown during and after reset", check, names[i]);
      else
        $display("FAIL\t%s.%s\t%0d\t%0d samples unknown, %0d wrong, first %s",
                 check, names[i], unknown[i] + wrong[i], unknown[i], wrong[i], first[i]);
    end
    $finish;
  end

endmodule
