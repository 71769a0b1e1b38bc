source $::env(DESIGN_DIR)/modes.tcl

# SCAN CHAINS ON THE TREE
# The chains are stitched again now that every flop's leaf of the tree is known, so that most scan links join flops
# of one leaf and need no hold cell.
source $::env(DESIGN_DIR)/scan_restitch.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# Setup comes first. Hold repair then keeps its cells off every net whose setup slack they would take below the
# guard, so that a hold cell goes on the branch of the load that needs it rather than in front of a gate that
# also feeds a critical path.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(SME_HOLD_SETUP_GUARD) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
