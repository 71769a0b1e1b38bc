// Value changes of every net of the netlist under the bench, for the power report.
module power_dump;
  string file;

  // The netlist's own nets alone, since a pin toggles with its net and the cell models' inner signals would
  // make the file ten times larger.
  initial
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, sme_tb.dut);
    end
endmodule

bind sme_tb power_dump power_dump();
