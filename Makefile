include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := views

BUILD ?= build
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
SDC_FUNC := constraints/sme_func.sdc
SDC_SHIFT := constraints/sme_shift.sdc
# Each mode's constraints are $(SDC_PREFIX)_MODE.sdc.
SDC_PREFIX := constraints/sme
FLOW_CONFIG := flow/config.mk
ECO_SCRIPT := flow/eco.tcl
HANDOFF_STAGE := eco
LAYOUT_PICTURE := doc/sme_layout.png
SYNTH_FILES = $(RTL_FILES)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RUN_TIME = env time -f '%e s, %M KB' -o $(@D)/runtime.txt

# STOCK FLOW
# The platform replaces DONT_USE_CELLS from the design's settings, so the list is given here. DFFHQx4 has no scan
# twin, and the x1p and xp cells are the platform's own bars.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/sme/base
# GRADES
# A speed grade is this Makefile run in a build folder of its own, with GRADE set; its file names the settings that
# differ (GRADE_1200 below).
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

ORFS_SETTINGS := DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) BUILD=$(BUILD) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOLS)
ifneq ($(GRADE),)
ORFS_SETTINGS += $(GRADE_FLOW_SETTINGS)
endif
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)

.PHONY: synth floorplan place cts route final eco views clean FORCE
synth: $(BUILD)/synth/sme.v
floorplan: $(BUILD)/floorplan/sme.odb
place: $(BUILD)/place/sme.odb
cts: $(BUILD)/cts/sme.odb
route: $(BUILD)/route/sme.odb
final: $(BUILD)/final/sme.odb
eco: $(BUILD)/eco/sme.odb
views: $(BUILD)/views/sme.lef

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
	cp $(or $(2),$(ORFS_RESULTS))/$(1).odb $@
	cp $(or $(2),$(ORFS_RESULTS))/$(1).sdc $(@D)/sme.sdc
	SME_ODB=$@ SME_DEF=$(@D)/sme.def $(PNR) -exit flow/write_def.tcl > $(@D)/write_def.log
endef

# Timing of a stage in both modes at both corners.
define report_modes
	$(ORFS) $(3) run RUN_SCRIPT=flow/report_modes.tcl RUN_LOG_NAME_STEM=$(1)_modes SME_STAGE=$(1) \
	  SME_SPEF=$(2) SME_REPORT=$(@D)/timing.txt > $(@D)/report_modes.log
	head -6 $(@D)/timing.txt
endef

# Puts an earlier stage's database back where the stock flow expects it.
define restore_stage
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/$(1)/sme.odb $(ORFS_RESULTS)/$(2).odb
	cp $(BUILD)/$(1)/sme.sdc $(ORFS_RESULTS)/$(2).sdc
endef

# SYNTHESIS
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(SYNTH_FILES) tools/synth.tcl $(SDC_FUNC),$(SYNTH) $(THREADS))

$(BUILD)/synth/sme.v: $(BUILD)/stamps/synth
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(SYNTH_FILES) > $(@D)/sources.txt
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) $(RUN_TIME) \
	  $(SYNTH) $(@D)/sources.txt $(SDC_FUNC) $(@D) 2>&1 | tee $(@D)/synth.log
	cat $(@D)/sme.summary.txt

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/synth/sme.v $(SDC_FUNC) $(FLOW_CONFIG) flow/pre_floorplan.tcl flow/post_floorplan.tcl \
  flow/scan_replace.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl tools/tools.mk $(GRADE_FLOORPLAN_INPUTS)

$(BUILD)/stamps/floorplan: FORCE $(BUILD)/synth/sme.v $(GRADE_PREREQ)
	$(call stamp,$(FLOORPLAN_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/floorplan/sme.odb: $(BUILD)/stamps/floorplan
	mkdir -p $(@D)
	$(RUN_TIME) $(ORFS) do-yosys do-1_synth do-floorplan
	$(call keep_stage,2_floorplan)

# PLACEMENT
PLACE_INPUTS = $(BUILD)/floorplan/sme.odb $(SDC_FUNC) $(FLOW_CONFIG) flow/pins.tcl flow/post_global_place.tcl \
  flow/scan_stitch.tcl flow/spares.tcl flow/report_timing.tcl \
  flow/save_image.tcl tools/tools.mk $(SME_TOOL_REPORT) $(GRADE_PLACE_INPUTS)

$(BUILD)/stamps/place: FORCE $(BUILD)/floorplan/sme.odb
	$(call stamp,$(PLACE_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/place/sme.odb: $(BUILD)/stamps/place
	mkdir -p $(@D)
	$(call restore_stage,floorplan,2_floorplan)
	$(RUN_TIME) $(ORFS) do-place
	$(call keep_stage,3_place)
	cp $(ORFS_RESULTS)/scan_chains.f $(ORFS_RESULTS)/scan_chains.tsv $(@D)
	$(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing SME_REPORT=$(@D)/timing.txt \
	  SME_FAILING=$(@D)/failing_paths.tsv
	QT_QPA_PLATFORM=offscreen SME_DEF=$(@D)/sme.def SME_IMAGE=$(@D)/sme.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit flow/save_image.tcl > $(@D)/save_image.log

# CLOCK TREE
CTS_INPUTS = $(BUILD)/place/sme.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_CONFIG) flow/clock_tree.tcl flow/modes.tcl \
  flow/post_cts.tcl flow/scan_restitch.tcl flow/report_modes.tcl tools/tools.mk $(GRADE_CTS_INPUTS)

$(BUILD)/stamps/cts: FORCE $(BUILD)/place/sme.odb
	$(call stamp,$(CTS_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/cts/sme.odb: $(BUILD)/stamps/cts
	mkdir -p $(@D)
	$(call restore_stage,place,3_place)
	$(RUN_TIME) $(ORFS) do-cts
	$(call keep_stage,4_cts)
	cp $(ORFS_RESULTS)/scan_chains.f $(ORFS_RESULTS)/scan_chains.tsv $(@D)
	$(call report_modes,4_cts)

# ROUTING
ROUTE_INPUTS = $(BUILD)/cts/sme.odb $(SDC_SHIFT) $(FLOW_CONFIG) flow/modes.tcl tools/tools.mk $(GRADE_ROUTE_INPUTS)

$(BUILD)/stamps/route: FORCE $(BUILD)/cts/sme.odb
	$(call stamp,$(ROUTE_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/route/sme.odb: $(BUILD)/stamps/route
	mkdir -p $(@D)
	$(call restore_stage,cts,4_cts)
	$(RUN_TIME) $(ORFS) do-route
	$(call keep_stage,5_route)

# FINISHING
FINAL_INPUTS = $(BUILD)/route/sme.odb $(SDC_SHIFT) $(FLOW_CONFIG) flow/layer_rc.tcl flow/modes.tcl \
  flow/report_modes.tcl flow/save_image.tcl tools/tools.mk $(GRADE_FINAL_INPUTS)

$(BUILD)/stamps/final: FORCE $(BUILD)/route/sme.odb
	$(call stamp,$(FINAL_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/final/sme.odb: $(BUILD)/stamps/final
	mkdir -p $(@D)
	$(call restore_stage,route,5_route)
	$(RUN_TIME) $(ORFS) do-finish do-gds
	$(call keep_stage,6_final)
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/sme.gds
	cp $(ORFS_RESULTS)/6_final.spef $(@D)/sme.spef
	$(call report_modes,6_final,$(ORFS_RESULTS)/6_final.spef)
	QT_QPA_PLATFORM=offscreen SME_DEF=$(@D)/sme.def SME_IMAGE=$(@D)/sme.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit flow/save_image.tcl > $(@D)/save_image.log

# ECO
# The last repairs run on the routed database as a stage of its own, in a flow variant whose finishing steps
# then write the DEF, the parasitics and the GDS again.
ECO_INPUTS = $(BUILD)/final/sme.odb $(SDC_SHIFT) $(FLOW_CONFIG) flow/modes.tcl $(ECO_SCRIPT) \
  flow/report_modes.tcl tools/tools.mk $(GRADE_ECO_INPUTS)
ECO_RESULTS := $(ORFS_WORK)/results/asap7/sme/eco

$(BUILD)/stamps/eco: FORCE $(BUILD)/final/sme.odb
	$(call stamp,$(ECO_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/eco/sme.odb: $(BUILD)/stamps/eco
	mkdir -p $(@D) $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BUILD)/final/sme.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(BUILD)/final/sme.sdc $(ECO_RESULTS)/5_eco_start.sdc
	cp $(BUILD)/final/sme.spef $(ECO_RESULTS)/5_eco_start.spef
	$(RUN_TIME) $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco > $(@D)/eco.log
	grep '^ECO:' $(@D)/eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds > $(@D)/finish.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call keep_stage,6_final,$(ECO_RESULTS))
	cp $(ECO_RESULTS)/6_final.gds $(@D)/sme.gds
	cp $(ECO_RESULTS)/6_final.spef $(@D)/sme.spef
	cp $(ECO_RESULTS)/6_final.v $(@D)/sme.v
	$(call report_modes,6_final,$(ECO_RESULTS)/6_final.spef,FLOW_VARIANT=eco)

# PATCHED SOURCES OF RELEASE 1.2 AND AFTER
include eco/sources.mk
include eco/mutant.mk

# HAND-OFF VIEWS
# Each mode's constraints are written out as sign-off reads them, and the timing models are written from the
# functional ones. Each corner's timing model and parasitics come from a session that holds that corner alone.
# The top build folder's views are those of release 1.1's database, whose outline and pins are the slot of release
# 1.2; each part's are handed off from its own last stage (HANDOFF_STAGE), and a part in that slot must keep its
# outline and pins.
HANDOFF_RESULTS := $(ORFS_WORK)/results/asap7/sme/$(HANDOFF_STAGE)
VIEWS_INPUTS = $(BUILD)/$(HANDOFF_STAGE)/sme.odb $(SDC_FUNC) $(SDC_SHIFT) flow/views_sdc.tcl flow/views.tcl \
  tools/tools.mk

$(BUILD)/stamps/views: FORCE $(BUILD)/$(HANDOFF_STAGE)/sme.odb
	$(call stamp,$(VIEWS_INPUTS),$(ORFS_SETTINGS))

$(BUILD)/views/sme.lef: $(BUILD)/stamps/views
	rm -rf $(@D)
	mkdir -p $(@D)
	for mode in func shift; do \
	  $(ORFS) FLOW_VARIANT=$(HANDOFF_STAGE) CORNERS=slow run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    SME_MODE=$$mode SME_MODE_SDC=$(SDC_PREFIX)_$$mode.sdc SME_VIEWS=$(@D) > $(@D)/views_$$mode.log; \
	done
	grep -v '^set_driving_cell' $(@D)/sme_func.sdc > $(@D)/sme_model.sdc
	cp $(@D)/sme_model.sdc $(HANDOFF_RESULTS)/6_model.sdc
	for corner in slow fast; do \
	  $(ORFS) FLOW_VARIANT=$(HANDOFF_STAGE) CORNERS=$$corner run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    SME_VIEWS=$(@D) > $(@D)/views_$$corner.log; \
	done
	cp $(BUILD)/$(HANDOFF_STAGE)/sme.gds $(BUILD)/$(HANDOFF_STAGE)/sme.v $(BUILD)/cts/scan_chains.f $(BUILD)/cts/scan_chains.tsv $(@D)
	ls $(@D)/sme_ss.lib $(@D)/sme_ff.lib $(@D)/sme_ss.spef $(@D)/sme_ff.spef $(@D)/sme_func.sdc $(@D)/sme_shift.sdc $(@D)/sme.lef
	$(MAKE) --no-print-directory check-views $(if $(VIEWS_LEF_REFERENCE),check-views-lef)

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final \
	  $(BUILD)/eco $(BUILD)/views $(ORFS_WORK)

# LAYOUT PICTURE
# A small picture of the signed-off layout for the README, at 0.3 um a pixel.
.PHONY: picture
picture: $(BUILD)/$(HANDOFF_STAGE)/sme.odb
	QT_QPA_PLATFORM=offscreen SME_DEF=$(BUILD)/$(HANDOFF_STAGE)/sme.def SME_IMAGE=$(LAYOUT_PICTURE) SME_IMAGE_RESOLUTION=0.3 \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit flow/save_image.tcl > $(BUILD)/$(HANDOFF_STAGE)/picture.log

# SIGN-OFF
# Each part is signed off on its own database with the project's own checks: release 1.1 with its configuration as it
# stands, and the 1.067 GHz part, the 1.2 GHz grade, the compact part and the low-power part, each laid out from
# release 1.2's design with the engine-idle mend, in its own build folder. Release 1.1's RTL keeps the one-edge lag of
# disp_idle, which the bench fails; its configuration lists that in signoff/pending. The written constraints and the
# hold-buffer report of each run all run, whatever the first finds. Each part's views are held to its own run's
# slack.
.PHONY: signoff signoff-1.1 signoff-1067 signoff-1200 signoff-compact signoff-low-power
signoff: $(BUILD)/views/sme.lef
	status=0; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1067 || status=1; \
	$(MAKE) --no-print-directory signoff-1200 || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	$(MAKE) --no-print-directory signoff-low-power || status=1; \
	exit $$status

signoff-1.1: $(BUILD)/eco/sme.odb
	status=0; \
	signoff run signoff/sme.toml --out $(BUILD)/signoff-full || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory hold-buffers HOLD_ACTIVITY=$(BUILD)/signoff-full/activity/activity.tcl || status=1; \
	exit $$status

# The 1.067 GHz part's views and checks run in its build folder, and its abstract is held to the slot's. The
# handshake cases run on the patched RTL, on release 1.1's RTL (cases 1 and 2 must fail) and, with the random probe,
# on the part's netlist.
GRADE_1067_SIGNOFF = $(BUILD)/signoff-1067
GRADE_1067_CHECKS := checks check-placed check-views-lef sram-timing check-tag-paths

signoff-1067: $(BUILD)/views/sme.lef $(PATCHED)/sources.done
	status=0; \
	$(GRADE_1067) views || status=1; \
	signoff run signoff/sme_eco.toml --out $(GRADE_1067_SIGNOFF) || status=1; \
	for target in $(GRADE_1067_CHECKS); do $(GRADE_1067) $$target || status=1; done; \
	$(GRADE_1067) check-views-sdc VIEWS_SIGNOFF=$(GRADE_1067_SIGNOFF)/report.json || status=1; \
	$(GRADE_1067) hold-buffers HOLD_ACTIVITY=$(GRADE_1067_SIGNOFF)/activity/activity.tcl || status=1; \
	$(GRADE_1067) hold-gap GAP_SIGNOFF=$(GRADE_1067_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory eco-cases eco-cases-frozen eco-four-phase || status=1; \
	$(GRADE_1067) eco-handshake || status=1; \
	exit $$status

# The grade's views and checks run in its build folder, and its abstract is held to the slot's.
GRADE_1200_SIGNOFF = $(BUILD)/signoff-1200
GRADE_1200_CHECKS := checks check-placed check-views-lef sram-timing check-tag-paths

signoff-1200: $(BUILD)/views/sme.lef $(PATCHED)/sources.done
	status=0; \
	$(GRADE_1200) views || status=1; \
	signoff run signoff/sme_1200.toml --out $(GRADE_1200_SIGNOFF) || status=1; \
	for target in $(GRADE_1200_CHECKS); do $(GRADE_1200) $$target || status=1; done; \
	$(GRADE_1200) check-views-sdc VIEWS_SIGNOFF=$(GRADE_1200_SIGNOFF)/report.json || status=1; \
	$(GRADE_1200) hold-buffers HOLD_ACTIVITY=$(GRADE_1200_SIGNOFF)/activity/activity.tcl || status=1; \
	$(GRADE_1200) hold-gap GAP_SIGNOFF=$(GRADE_1200_SIGNOFF) || status=1; \
	$(GRADE_1200) eco-handshake || status=1; \
	exit $$status

# The compact part's views and checks run in its build folder. Its abstract keeps the slot's pins in their edges and
# order, in its own outline.
COMPACT_SIGNOFF = $(BUILD)/signoff-compact
COMPACT_CHECKS := checks check-placed check-views-lef sram-timing check-tag-paths

signoff-compact: $(BUILD)/views/sme.lef $(PATCHED)/sources.done
	status=0; \
	$(COMPACT) views || status=1; \
	signoff run signoff/sme_compact.toml --out $(COMPACT_SIGNOFF) || status=1; \
	for target in $(COMPACT_CHECKS); do $(COMPACT) $$target || status=1; done; \
	$(COMPACT) check-views-sdc VIEWS_SIGNOFF=$(COMPACT_SIGNOFF)/report.json || status=1; \
	$(COMPACT) hold-buffers HOLD_ACTIVITY=$(COMPACT_SIGNOFF)/activity/activity.tcl || status=1; \
	$(COMPACT) hold-gap GAP_SIGNOFF=$(COMPACT_SIGNOFF) || status=1; \
	$(COMPACT) eco-handshake || status=1; \
	exit $$status

# The low-power part's views and checks run in its build folder. Its abstract and final DEF must fit the compact
# part's slot, so the compact part is built first. Revision B's clock at the boundary is held to the compact part's
# clock files, and both parts' trees are reported level by level.
LOW_POWER_SIGNOFF = $(BUILD)/signoff-low-power
LOW_POWER_CHECKS := checks check-placed check-views-lef sram-timing check-tag-paths gated-clock-checks check-clock-files tree-levels

# The power by group of both parts, on the routed and on the placed databases. The compact part's report of a stage
# comes first, since the low-power part's sets it beside its own.
LOW_POWER_POWER_STAGES := eco place

signoff-low-power: $(BUILD)/views/sme.lef $(PATCHED)/sources.done
	status=0; \
	$(COMPACT) views || status=1; \
	$(COMPACT) tree-levels || status=1; \
	$(MAKE) --no-print-directory low-power-views || status=1; \
	signoff run signoff/sme_low_power.toml --out $(LOW_POWER_SIGNOFF) || status=1; \
	for target in $(LOW_POWER_CHECKS); do $(MAKE) --no-print-directory low-power-$$target || status=1; done; \
	$(MAKE) --no-print-directory low-power-check-views-sdc VIEWS_SIGNOFF=$(LOW_POWER_SIGNOFF)/report.json || status=1; \
	$(MAKE) --no-print-directory low-power-hold-buffers HOLD_ACTIVITY=$(LOW_POWER_SIGNOFF)/activity/activity.tcl || status=1; \
	$(MAKE) --no-print-directory low-power-hold-gap GAP_SIGNOFF=$(LOW_POWER_SIGNOFF) || status=1; \
	$(COMPACT) clock-tree || status=1; \
	$(MAKE) --no-print-directory low-power-revision-b || status=1; \
	$(MAKE) --no-print-directory low-power-eco-handshake || status=1; \
	for stage in $(LOW_POWER_POWER_STAGES); do \
	  $(COMPACT) power-groups POWER_STAGE=$$stage || status=1; \
	  $(MAKE) --no-print-directory low-power-power-groups POWER_STAGE=$$stage || status=1; \
	done; \
	exit $$status

# CHECKS AND CI
include scripts/ci.mk
include scripts/whitebox.mk
include scripts/views.mk
include scripts/hold.mk
include scripts/macro_clocks.mk
include scripts/power.mk
include eco/cases.mk

# 1.067 GHZ PART
# make part-1067-TARGET makes TARGET of the 1.067 GHz part in its own build folder, from release 1.2's patched sources
# with the engine-idle mend and release 1.1's final DEF, whose outline, macro places and pins are release 1.2's
# (flow/grade_1067.mk).
GRADE_1067_BUILD := $(BUILD)/g1067
GRADE_1067 = $(MAKE) --no-print-directory GRADE=1067 BUILD=$(GRADE_1067_BUILD) GRADE_REFERENCE=$(BUILD)/eco

part-1067-%: $(PATCHED)/sources.done $(BUILD)/eco/sme.odb FORCE
	$(GRADE_1067) $*

# 1.2 GHZ GRADE
# make grade-1200-TARGET makes TARGET of the grade in its own build folder, from release 1.2's patched sources and
# final DEF (flow/grade_1200.mk). The patched sources lie in this build folder, where the grade's design description
# names them.
GRADE_1200_BUILD := $(BUILD)/g1200
GRADE_1200 = $(MAKE) --no-print-directory GRADE=1200 BUILD=$(GRADE_1200_BUILD) GRADE_REFERENCE=$(BUILD)/eco

grade-1200-%: $(PATCHED)/sources.done $(BUILD)/eco/sme.odb FORCE
	$(GRADE_1200) $*

# COMPACT PART
# make compact-TARGET makes TARGET of the compact part in its own build folder, from release 1.2's patched sources and
# final DEF (flow/grade_compact.mk).
COMPACT_BUILD := $(BUILD)/compact
COMPACT = $(MAKE) --no-print-directory GRADE=compact BUILD=$(COMPACT_BUILD) GRADE_REFERENCE=$(BUILD)/eco

compact-%: $(PATCHED)/sources.done $(BUILD)/eco/sme.odb FORCE
	$(COMPACT) $*

# LOW-POWER PART
# The low-power part's RTL is release 1.2's patched copy with rtl/low_power.patch applied, in a copy of its own that
# make writes again only when the content of a source or the patch changes, so no input of releases 1.0 to 1.4
# changes. make low-power-TARGET makes TARGET of the low-power part in its own build folder (flow/grade_low_power.mk).
LOW_POWER_RTL := $(BUILD)/low_power_rtl
LOW_POWER_PATCH := rtl/low_power.patch
LOW_POWER_BUILD := $(BUILD)/low_power
LOW_POWER = $(MAKE) --no-print-directory GRADE=low_power BUILD=$(LOW_POWER_BUILD) GRADE_REFERENCE=$(BUILD)/eco \
  LOW_POWER_REFERENCE=$(COMPACT_BUILD)

.PHONY: low-power-sources
low-power-sources: $(LOW_POWER_RTL)/sources.done

$(BUILD)/stamps/low_power_rtl: FORCE $(PATCHED)/sources.done
	$(call stamp,$(PATCHED_RTL_FILES) $(LOW_POWER_PATCH))

$(LOW_POWER_RTL)/sources.done: $(BUILD)/stamps/low_power_rtl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(PATCHED)/rtl $(@D)/rtl
	patch -s -d $(@D) -p1 --no-backup-if-mismatch < $(LOW_POWER_PATCH)
	touch $@

low-power-%: $(LOW_POWER_RTL)/sources.done $(BUILD)/eco/sme.odb FORCE
	$(LOW_POWER) $*

# The part's checks on its RTL alone (make low-power-rtl-whitebox, low-power-rtl-macro-clocks-rtl) need its sources,
# not the layouts that its flow starts from. A fault that patches rtl/ would otherwise lay out release 1.1 again from
# the patched RTL before its check runs.
low-power-rtl-%: $(LOW_POWER_RTL)/sources.done FORCE
	$(LOW_POWER) $*
