# SCAN FLOPS, THEN THE OUTLINE
# The outline is sized from the cell area, so the flops take their larger scan masters first.
source $::env(DESIGN_DIR)/scan_replace.tcl
source $::env(DESIGN_DIR)/floorplan.tcl
