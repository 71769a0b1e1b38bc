# FLOW SETTINGS OF THE COMPACT PART
# The compact part is the 1.2 GHz grade's flow at the 1.067 GHz part's constraints, in a smaller outline; every
# setting, hook and margin not named below is the grade's (flow/config_1200.mk). make runs it in its own build
# folder (BUILD), with SME_REFERENCE_DEF naming release 1.2's final DEF and SME_LIBERTY the folder of the mended
# sequential libraries.
include flow/config_1200.mk

# CONSTRAINTS
export SDC_FILE = constraints/sme_compact_func.sdc
export SME_SHIFT_SDC = constraints/sme_compact_shift.sdc

# FLOORPLAN
# A die of 192 steps of 0.54 by 0.81 um. The macros keep release 1.2's places, 22 steps of 0.432 um further west.
export SME_DIE = 103.68 155.52
export SME_MACRO_STEPS = 22
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan_compact.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins_compact.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn_compact.tcl

# PLACEMENT
# The spare grid keeps its clusters at the core's edges.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place_compact.tcl

# REPAIR
# The trees of scan_en and test_mode are repaired for slew on the global routes and in the ECO stage, with their
# case analysis lifted (flow/scan_enable_slew.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_compact.tcl
