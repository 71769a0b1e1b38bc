# MODES
source $::env(DESIGN_DIR)/modes.tcl

# REPAIR ON THE GLOBAL ROUTES
# The stock step repairs through repair_timing_helper once the routes are estimated. For the grade that helper
# runs the same order as after the tree: setup with LVT first, Vt recovery, then hold, which may not take
# setup slack below 0, as in the stock step.
source $::env(DESIGN_DIR)/vt_repair.tcl
proc ::repair_timing_helper {args} {
  sme_vt_mix "global route, before repair"
  sme_repair_setup $::env(SETUP_SLACK_MARGIN)
  sme_recover_vt $::env(SME_RECOVERY_MARGIN) "global route"
  sme_vt_mix "global route, after recovery"
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  sme_hold_classes "global route"
}
