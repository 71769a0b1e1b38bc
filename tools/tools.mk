# TEAM TOOLS
SYNTH := gatesyn tools/synth.tcl
PNR := $(shell command -v laypnr)
SIM := poppy
EQUIV := eqcheck

# STOCK FLOW ON THE PLACE AND ROUTE TOOL
# The flow's own steps run on the place and route tool, which reads OpenROAD's commands and hooks.
# The tree script hands the tool's own tree options to clock_tree_synthesis: a skew bound of 40 ps that holds a
# reserve for routing, a slew aim of 60 ps at the register pins, and no copies of the RTL's clock gates. The
# stock tree step then keeps the tree as the script built it (-keep_tree).
TREE_OPTIONS := -max_skew 40 -max_sink_slew 60 -no_gate_clones
ORFS_TOOLS := OPENROAD_EXE=$(PNR) CTS_ARGS=-keep_tree SME_TREE_OPTIONS='$(TREE_OPTIONS)'

# Reports that only the place and route tool can give, sourced at the end of the timing report.
export SME_TOOL_REPORT := tools/failing_paths.tcl
