# MODES
# As in the 1.067 GHz flow. The grade's libraries are the mended ones at both corners, so the shift scenes clock
# the registers behind the clock gates, and the scan outputs behind the scan_en gates are timed and repaired there.
set_mode func
source $::env(DESIGN_DIR)/modes.tcl

# SCAN CHAINS ON THE TREE
source $::env(DESIGN_DIR)/scan_restitch.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# Setup with LVT first and SLVT where LVT is not enough, then Vt recovery, then hold, with the guard of the
# 1.067 GHz flow on setup slack.
source $::env(DESIGN_DIR)/vt_repair.tcl
sme_vt_mix "tree, before repair"
sme_repair_setup $::env(SETUP_SLACK_MARGIN)
sme_vt_mix "tree, after setup repair"
sme_recover_vt $::env(SME_RECOVERY_MARGIN) "tree"
sme_vt_mix "tree, after recovery"
repair_timing -hold -setup_margin $::env(SME_HOLD_SETUP_GUARD) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
sme_hold_classes "tree"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
