// Shifts a random pattern through every scan chain of a netlist of sme.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sme dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .ahb_hresetn(ahb_hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int errors [MAX_CHAINS];
  int unknown [MAX_CHAINS];
  int first_error [MAX_CHAINS];
  bit pattern [MAX_CHAINS][$];

  initial begin
    int cycles;
    int seed;

    // EXPECTED CHAINS
    if (!$value$plusargs("chains=%d", chains))
      $fatal(1, "no +chains given");
    if (chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "+chains=%0d is outside 1 to %0d", chains, MAX_CHAINS);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycles = 0;
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]))
        $fatal(1, "no length or inversion given for chain %0d", k);
      if (length[k] < 1 || !(invert[k] inside {0, 1}))
        $fatal(1, "chain %0d has length %0d and inversion %0d", k, length[k], invert[k]);
      cycles = (length[k] > cycles) ? length[k] : cycles;
      errors[k] = 0;
      unknown[k] = 0;
      first_error[k] = -1;
    end
    cycles += 64;

    // SHIFT
    // Both clocks share one edge: no chain holds flops of both domains.
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < chains; k++) begin
        pattern[k].push_back(1'($urandom));
        scan_in[k] = pattern[k][t];
      end
      #1;
      for (int k = 0; k < chains; k++) begin
        if (t >= length[k]) begin
          if ($isunknown(scan_out[k]))
            unknown[k]++;
          if (scan_out[k] !== (pattern[k][t - length[k]] ^ invert[k][0])) begin
            errors[k]++;
            if (first_error[k] < 0)
              first_error[k] = t;
          end
        end
      end
      #(HALF_PERIOD - 1.0);
      clk = 1'b1;
      hclk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      hclk = 1'b0;
    end

    // RESULTS
    for (int k = 0; k < chains; k++) begin
      if (errors[k] == 0)
        $display("PASS\tscan_shift.chain%0d\t%0d\t%0d bits through %0d flops, inversion %0d",
                 k, length[k], cycles - length[k], length[k], invert[k]);
      else
        $display("FAIL\tscan_shift.chain%0d\t%0d\t%0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 k, length[k], errors[k], cycles - length[k], unknown[k], first_error[k]);
    end
    $finish;
  end

endmodule
