# REPAIR ON THE GLOBAL ROUTES
# As the compact part's step, with the hold margin of the ECO stage.
source $::env(DESIGN_DIR)/global_route_compact.tcl
set ::env(HOLD_SLACK_MARGIN) $::env(SME_ROUTE_HOLD_MARGIN)
