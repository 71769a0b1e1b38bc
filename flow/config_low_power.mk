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

# REPAIR
# Hold repair on the global routes works to the ECO stage's margin of 8 ps (flow/global_route_low_power.tcl), and
# the ECO stage repairs any end that the extracted wires leave under it. After the tree it keeps 13 ps.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_low_power.tcl
export SME_ROUTE_HOLD_MARGIN = 8
