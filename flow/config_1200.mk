# FLOW SETTINGS OF THE 1.2 GHZ GRADE
# The grade is the 1.067 GHz part's flow with the settings below changed; every other setting, hook and margin is
# the one of flow/config.mk. make runs it in the grade's own build folder (BUILD), with SME_REFERENCE_DEF naming
# release 1.2's final DEF and SME_LIBERTY the folder of the mended sequential libraries.
include flow/config.mk

# CONSTRAINTS
# The functional constraints hold scan_en at 0, as sign-off does; shift paths are timed in the shift session.
export SDC_FILE = constraints/sme_1200_func.sdc
export SME_SHIFT_SDC = constraints/sme_1200_shift.sdc

# LIBRARIES
# The sequential libraries are read from copies whose clock gates pass an edge when held open, as sign-off reads
# them, so that the shift session clocks the registers behind the gates (scripts/mend_liberty.py).
SME_SEQ_LIBS = $(filter %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib \
  %_SEQ_RVT_FF_nldm_220123.lib %_SEQ_LVT_FF_nldm_220123.lib %_SEQ_SLVT_FF_nldm_220123.lib,$(1))
SME_MENDED = $(addprefix $(SME_LIBERTY)/,$(notdir $(call SME_SEQ_LIBS,$(1))))
export SLOW_LIB_FILES = $(filter-out $(call SME_SEQ_LIBS,$(WC_NLDM_LIB_FILES)),$(WC_NLDM_LIB_FILES)) \
  $(call SME_MENDED,$(WC_NLDM_LIB_FILES)) $(MACRO_LIBS)
export FAST_LIB_FILES = $(filter-out $(call SME_SEQ_LIBS,$(BC_NLDM_LIB_FILES)),$(BC_NLDM_LIB_FILES)) \
  $(call SME_MENDED,$(BC_NLDM_LIB_FILES)) $(MACRO_LIBS)

# FLOORPLAN
# Die, core, macro places and pins come from release 1.2's final DEF, not from the synthesized area.
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan_1200.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins_1200.tcl

# REPAIR
# Setup repair takes LVT first and SLVT only where LVT is not enough; Vt recovery then takes every cell that keeps
# SME_RECOVERY_MARGIN ps of setup slack on RVT back to RVT, before each hold repair (flow/vt_repair.tcl).
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts_1200.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_1200.tcl
export SME_RECOVERY_MARGIN = 15
