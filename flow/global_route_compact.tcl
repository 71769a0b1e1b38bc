# REPAIR ON THE GLOBAL ROUTES
# As the 1.2 GHz grade's step, with the trees of the test controls repaired for slew first.
source $::env(DESIGN_DIR)/global_route_1200.tcl
source $::env(DESIGN_DIR)/scan_enable_slew.tcl
rename ::repair_timing_helper ::sme_grade_repair_timing
proc ::repair_timing_helper {args} {
  sme_repair_test_controls "global route"
  ::sme_grade_repair_timing {*}$args
}
