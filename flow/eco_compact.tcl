# LAST REPAIRS OF THE COMPACT PART ON ITS ROUTED DATABASE
# The 1.2 GHz grade's ECO stage, whose design repair also takes the trees of the test controls, on the extracted
# wires, with their case analysis lifted.
source $::env(DESIGN_DIR)/scan_enable_slew.tcl
rename repair_design sme_stock_repair_design
proc repair_design {args} {
  sme_stock_repair_design {*}$args
  sme_repair_test_controls "ECO" sme_stock_repair_design
}
source $::env(DESIGN_DIR)/eco_1200.tcl
