# SCAN FLOPS, THEN THE OUTLINE OF THE REFERENCE LAYOUT
source $::env(DESIGN_DIR)/scan_replace.tcl
source $::env(DESIGN_DIR)/floorplan_1200.tcl
