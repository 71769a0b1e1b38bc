include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD ?= build
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
SDC_FUNC := constraints/sme_func.sdc
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RUN_TIME = env time -f '%e s, %M KB' -o $(@D)/runtime.txt

# STOCK FLOW
# The platform replaces DONT_USE_CELLS from the design's settings, so the list is given here. DFFHQx4 has no scan
# twin, and the x1p and xp cells are the platform's own bars.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/sme/base
ORFS_SETTINGS := DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) BUILD=$(BUILD) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOLS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)

.PHONY: synth floorplan place cts route final clean FORCE
synth: $(BUILD)/synth/sme.v
floorplan: $(BUILD)/floorplan/sme.odb
place: $(BUILD)/place/sme.odb
cts: $(BUILD)/cts/sme.odb
route: $(BUILD)/route/sme.odb
final: $(BUILD)/final/sme.odb

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when their content or settings change.
define stamp
	@mkdir -p $(@D)
	@hash=$$( (cat $(1); echo "$(2)") | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; echo "$(notdir $@): inputs changed"; fi
endef

# Copies a stage's database out of the stock flow's folders, with its constraints and a DEF.
define keep_stage
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/$(1).odb $@
	cp $(ORFS_RESULTS)/$(1).sdc $(@D)/sme.sdc
	SME_ODB=$@ SME_DEF=$(@D)/sme.def $(PNR) -exit flow/write_def.tcl > $(@D)/write_def.log
endef

# Puts an earlier stage's database back where the stock flow expects it.
define restore_stage
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/$(1)/sme.odb $(ORFS_RESULTS)/$(2).odb
	cp $(BUILD)/$(1)/sme.sdc $(ORFS_RESULTS)/$(2).sdc
endef

# SYNTHESIS
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC),$(SYNTH) $(THREADS))

$(BUILD)/synth/sme.v: $(BUILD)/stamps/synth
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $(@D)/sources.txt
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) $(RUN_TIME) \
	  $(SYNTH) $(@D)/sources.txt $(SDC_FUNC) $(@D) 2>&1 | tee $(@D)/synth.log
	cat $(@D)/sme.summary.txt

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/synth/sme.v $(SDC_FUNC) flow/config.mk flow/pre_floorplan.tcl flow/floorplan.tcl flow/tapcell.tcl \
  flow/pdn.tcl tools/tools.mk

$(BUILD)/stamps/floorplan: FORCE $(BUILD)/synth/sme.v
	$(call stamp,$(FLOORPLAN_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/floorplan/sme.odb: $(BUILD)/stamps/floorplan
	mkdir -p $(@D)
	$(RUN_TIME) $(ORFS) do-yosys do-1_synth do-floorplan
	$(call keep_stage,2_floorplan)

# PLACEMENT
PLACE_INPUTS = $(BUILD)/floorplan/sme.odb $(SDC_FUNC) flow/config.mk flow/pins.tcl flow/report_timing.tcl \
  flow/save_image.tcl tools/tools.mk $(SME_TOOL_REPORT)

$(BUILD)/stamps/place: FORCE $(BUILD)/floorplan/sme.odb
	$(call stamp,$(PLACE_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/place/sme.odb: $(BUILD)/stamps/place
	mkdir -p $(@D)
	$(call restore_stage,floorplan,2_floorplan)
	$(RUN_TIME) $(ORFS) do-place
	$(call keep_stage,3_place)
	$(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing SME_REPORT=$(@D)/timing.txt \
	  SME_FAILING=$(@D)/failing_paths.tsv
	QT_QPA_PLATFORM=offscreen SME_DEF=$(@D)/sme.def SME_IMAGE=$(@D)/sme.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit flow/save_image.tcl > $(@D)/save_image.log

# CLOCK TREE
CTS_INPUTS = $(BUILD)/place/sme.odb $(SDC_FUNC) flow/config.mk flow/post_cts.tcl tools/tools.mk

$(BUILD)/stamps/cts: FORCE $(BUILD)/place/sme.odb
	$(call stamp,$(CTS_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/cts/sme.odb: $(BUILD)/stamps/cts
	mkdir -p $(@D)
	$(call restore_stage,place,3_place)
	$(RUN_TIME) $(ORFS) do-cts
	$(call keep_stage,4_cts)

# ROUTING
ROUTE_INPUTS = $(BUILD)/cts/sme.odb flow/config.mk tools/tools.mk

$(BUILD)/stamps/route: FORCE $(BUILD)/cts/sme.odb
	$(call stamp,$(ROUTE_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/route/sme.odb: $(BUILD)/stamps/route
	mkdir -p $(@D)
	$(call restore_stage,cts,4_cts)
	$(RUN_TIME) $(ORFS) do-route
	$(call keep_stage,5_route)

# FINISHING
FINAL_INPUTS = $(BUILD)/route/sme.odb flow/config.mk flow/layer_rc.tcl tools/tools.mk

$(BUILD)/stamps/final: FORCE $(BUILD)/route/sme.odb
	$(call stamp,$(FINAL_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/final/sme.odb: $(BUILD)/stamps/final
	mkdir -p $(@D)
	$(call restore_stage,route,5_route)
	$(RUN_TIME) $(ORFS) do-finish do-gds
	$(call keep_stage,6_final)
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/sme.gds

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final \
	  $(ORFS_WORK)

# CHECKS AND CI
-include scripts/ci.mk
