// Counts the clk edges at which a register file reads and writes one row.

package same_row_pkg;
  int edges = 0;
  int files = 0;
endpackage

module same_row_monitor (
  input wire       ren_in,
  input wire       wen_in,
  input wire [6:0] raddr_in,
  input wire [6:0] waddr_in
);

  initial
    same_row_pkg::files++;

  always @(posedge sme.clk)
    if ($sampled(sme.rst_n) === 1'b1 && $sampled(ren_in) === 1'b1 && $sampled(wen_in) === 1'b1
        && $sampled(raddr_in) === $sampled(waddr_in))
      same_row_pkg::edges++;

endmodule

bind fakeregfile_128x64 same_row_monitor u_same_row_monitor (.*);

module same_row_summary;

  string test = "workload";

  initial
    void'($value$plusargs("test=%s", test));

  final begin
    if (same_row_pkg::files != 4)
      $display("FAIL\tsame_row.%s\t%0d\t%0d register files watched, expected 4", test, same_row_pkg::edges,
               same_row_pkg::files);
    else if (same_row_pkg::edges == 0)
      $display("FAIL\tsame_row.%s\t0\tno edge that reads and writes one row of a register file", test);
    else
      $display("PASS\tsame_row.%s\t%0d\tedges that read and write one row of a register file", test,
               same_row_pkg::edges);
  end

endmodule

bind sme same_row_summary u_same_row_summary ();
