# COMPACT PART
# What differs from the 1.067 GHz part when this Makefile builds the compact part (make compact-TARGET, which sets
# GRADE, its own BUILD folder and GRADE_REFERENCE). The design description names release 1.2's RTL, the frozen RTL
# with eco/rtl.patch applied in the copy that make writes. The macro places and the pins' edges and order come from
# release 1.1's final DEF in GRADE_REFERENCE, which are release 1.2's. The libraries, repairs and last stage are the 1.2 GHz grade's.
DESIGN_JSON := design_compact.json
FLOW_CONFIG := flow/config_compact.mk
SDC_FUNC := constraints/sme_compact_func.sdc
SDC_SHIFT := constraints/sme_compact_shift.sdc
SDC_PREFIX := constraints/sme_compact
GRADE_LIBERTY := $(BUILD)/liberty
GRADE_REFERENCE_DEF = $(GRADE_REFERENCE)/sme.def
GRADE_FLOW_SETTINGS = SME_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) SME_LIBERTY=$(GRADE_LIBERTY)
GRADE_PREREQ := $(GRADE_LIBERTY)/done
GRADE_FLOORPLAN_INPUTS = flow/config_1200.mk flow/post_floorplan_compact.tcl flow/floorplan_compact.tcl \
  flow/reference_def.tcl flow/pdn_compact.tcl scripts/mend_liberty.py $(GRADE_REFERENCE_DEF)
GRADE_PLACE_INPUTS = flow/config_1200.mk flow/pins_compact.tcl flow/reference_def.tcl flow/post_global_place_compact.tcl \
  flow/spares_compact.tcl $(GRADE_REFERENCE_DEF)
GRADE_CTS_INPUTS = flow/config_1200.mk flow/post_cts_1200.tcl flow/vt_repair.tcl
GRADE_ROUTE_INPUTS = flow/config_1200.mk flow/global_route_1200.tcl flow/global_route_compact.tcl \
  flow/scan_enable_slew.tcl flow/vt_repair.tcl
GRADE_FINAL_INPUTS := flow/config_1200.mk
GRADE_ECO_INPUTS := flow/config_1200.mk flow/eco_1200.tcl flow/scan_enable_slew.tcl flow/vt_repair.tcl

# MENDED LIBRARIES
GRADE_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(BUILD)/stamps/liberty: FORCE
	$(call stamp,scripts/mend_liberty.py $(GRADE_SEQ_LIBS))

$(GRADE_LIBERTY)/done: $(BUILD)/stamps/liberty
	rm -rf $(@D)
	python3 scripts/mend_liberty.py $(@D) $(GRADE_SEQ_LIBS) > $(@D).log
	touch $@

# LAST REPAIRS
# The grade's ECO stage, with the slew repair of the test controls' trees.
ECO_SCRIPT := flow/eco_compact.tcl

# HAND-OFF
HANDOFF_STAGE := eco
LAYOUT_PICTURE := doc/sme_compact_layout.png

include scripts/checks_compact.mk

# CONGESTION PICTURE
# The wire density of the placed and clocked design, as global routing starts, for the run record.
CONGESTION_PICTURE := doc/sme_compact_congestion.png

.PHONY: congestion-picture
congestion-picture: $(BUILD)/route/sme.odb
	QT_QPA_PLATFORM=offscreen SME_DEF=$(BUILD)/cts/sme.def SME_IMAGE=$(CONGESTION_PICTURE) SME_IMAGE_RESOLUTION=0.25 \
	  SME_CONGESTION=$(subst /results/,/reports/,$(ORFS_RESULTS))/congestion.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit flow/congestion_image.tcl > $(BUILD)/route/congestion_picture.log
	grep 'Congestion picture' $(BUILD)/route/congestion_picture.log
