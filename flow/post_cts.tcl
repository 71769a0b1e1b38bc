source $::env(DESIGN_DIR)/modes.tcl

# SCAN CHAINS ON THE TREE
# The chains are stitched again now that every flop's leaf of the tree is known, so that most scan links join flops
# of one leaf and need no hold cell.
source $::env(DESIGN_DIR)/scan_restitch.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# Every scan link from one flop's output to the next one's scan input needs a hold cell at the fast corner, so
# hold repair may add buffers up to 40% of the instances, twice its default.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 \
  -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
