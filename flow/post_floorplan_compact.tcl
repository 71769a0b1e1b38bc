# SCAN FLOPS, THEN THE OUTLINE OF THE COMPACT PART
source $::env(DESIGN_DIR)/scan_replace.tcl
source $::env(DESIGN_DIR)/floorplan_compact.tcl
