export DESIGN_NAME = sme
export PLATFORM = asap7
export BUILD ?= build
export NUM_CORES = 8

# SYNTHESIS
# The netlist comes from the team's own synthesis step, so the flow only reads it.
export SYNTH_NETLIST_FILES = $(BUILD)/synth/sme.v
export SDC_FILE = constraints/sme_func.sdc
# The clock tree step unsets SDC_FILE, and its hook reads the constraints again by this name.
export SME_SDC = $(SDC_FILE)
export SME_SHIFT_SDC = constraints/sme_shift.sdc

# LIBRARIES AND CORNERS
# RVT is the primary flavour (taps, ties, fill), and LVT and SLVT are there for the logic and for repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The outline is replaced by the floorplan script once the netlist is read; these values only start the stage.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
# The scan chains are stitched by location once the cells have their first places, and the spare cells join then.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTING
# The repair after global routing works on the shift mode too.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/modes.tcl

# REPAIR
# Margins in ps, the platform's time unit, beyond the 10 ps hold uncertainty. Each covers the worst gap between
# the repair's own estimate and sign-off's hold slack at FF, as the specification derives them: 13 ps after the
# tree and after global routing, 8 ps in the ECO on the extracted wires.
export HOLD_SLACK_MARGIN = 13
export SETUP_SLACK_MARGIN = 0
export SME_ECO_HOLD_MARGIN = 8
# Setup slack that a hold cell may not take away after the tree.
export SME_HOLD_SETUP_GUARD = 60

# CLOCK TREE
# The tree is built by the hook before the stock step, which keeps it as it stands. Timing repair waits until
# the constraints have been read again against the built tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl
