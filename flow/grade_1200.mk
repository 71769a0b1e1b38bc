# 1.2 GHZ GRADE
# What differs from the 1.067 GHz part when this Makefile builds the grade (make grade-1200-TARGET, which sets
# GRADE, its own BUILD folder and GRADE_REFERENCE). The grade's design description names release 1.2's RTL, the
# frozen RTL with eco/rtl.patch applied in the copy that make writes, and the grade takes its outline, macro
# places and pins from release 1.1's final DEF in GRADE_REFERENCE, which are release 1.2's.
DESIGN_JSON := design_1200.json
FLOW_CONFIG := flow/config_1200.mk
SDC_FUNC := constraints/sme_1200_func.sdc
SDC_SHIFT := constraints/sme_1200_shift.sdc
SDC_PREFIX := constraints/sme_1200
GRADE_LIBERTY := $(BUILD)/liberty
GRADE_REFERENCE_DEF = $(GRADE_REFERENCE)/sme.def
GRADE_FLOW_SETTINGS = SME_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) SME_LIBERTY=$(GRADE_LIBERTY)
GRADE_PREREQ := $(GRADE_LIBERTY)/done
GRADE_FLOORPLAN_INPUTS = flow/post_floorplan_1200.tcl flow/floorplan_1200.tcl flow/reference_def.tcl \
  scripts/mend_liberty.py $(GRADE_REFERENCE_DEF)
GRADE_PLACE_INPUTS = flow/pins_1200.tcl flow/reference_def.tcl $(GRADE_REFERENCE_DEF)
GRADE_CTS_INPUTS = flow/post_cts_1200.tcl flow/vt_repair.tcl
GRADE_ROUTE_INPUTS = flow/global_route_1200.tcl flow/vt_repair.tcl
GRADE_FINAL_INPUTS :=
GRADE_ECO_INPUTS := flow/vt_repair.tcl

# MENDED LIBRARIES
# The sequential libraries of both corners, with the clock gates' open-gate arc unconditional, as sign-off reads
# them (scripts/mend_liberty.py).
GRADE_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(BUILD)/stamps/liberty: FORCE
	$(call stamp,scripts/mend_liberty.py $(GRADE_SEQ_LIBS))

$(GRADE_LIBERTY)/done: $(BUILD)/stamps/liberty
	rm -rf $(@D)
	python3 scripts/mend_liberty.py $(@D) $(GRADE_SEQ_LIBS) > $(@D).log
	touch $@

# LAST REPAIRS
ECO_SCRIPT := flow/eco_1200.tcl

# HAND-OFF
HANDOFF_STAGE := eco
LAYOUT_PICTURE := doc/sme_1200_layout.png

include scripts/checks_1200.mk
