# FLOW SETTINGS OF THE LOW-POWER PART
# The low-power part is the compact part with each SRAM clock pin behind a clock gate of its own; every setting,
# hook and margin not named below is the compact part's (flow/config_compact.mk), so the outline, macro places,
# pins, supply mesh and spare grid are the same. make runs it in its own build folder (BUILD), with
# SME_REFERENCE_DEF naming release 1.2's final DEF and SME_LIBERTY the folder of the mended sequential libraries.
include flow/config_compact.mk

# CLOCK TREE
# Each SRAM's own buffer drives the SRAM's gates, strong LVT gates kept out of the sizing by sinks, and is fed a
# level higher than in the compact part (flow/clock_tree_low_power.tcl).
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree_low_power.tcl
# Revision B: the tree aims at a slew of 30 ps at the registers, which gives the compact part's depth (seven levels)
# and its clock arrival at the registers (flow/clock_tree_low_power.tcl).
export SME_TREE_SLEW = 30

# REPAIR
# Revision B repairs hold at the compact part's margins: 13 ps after the tree and on the global routes, 8 ps in the
# ECO stage (revision A took 8 ps on the global routes).
