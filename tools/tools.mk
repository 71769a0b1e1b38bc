# TEAM TOOLS
SYNTH := gatesyn tools/synth.tcl
PNR := $(shell command -v laypnr)
SIM := poppy
EQUIV := eqcheck

# STOCK FLOW ON THE PLACE AND ROUTE TOOL
# The flow's own steps run on the place and route tool, which reads OpenROAD's commands and hooks.
ORFS_TOOLS := OPENROAD_EXE=$(PNR)

# Reports that only the place and route tool can give, sourced at the end of the timing report.
export SME_TOOL_REPORT := tools/failing_paths.tcl
