# SCAN CHAINS, THEN SPARES
# The spares come after the stitch, so that the spare flops stay out of the chains.
source $::env(DESIGN_DIR)/scan_stitch.tcl
source $::env(DESIGN_DIR)/spares_compact.tcl
