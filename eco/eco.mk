# SPARE-CELL ECO OF RELEASE 1.2
# No longer part of the build, CI or make signoff: the 1.067 GHz part is laid out again from release 1.2's design
# with the engine-idle mend (flow/grade_1067.mk). This file, eco/spare_eco.tcl, eco/picture.tcl and
# eco/changed_paths.tcl run as included by the Makefile of commit 50f1fda, the last that builds release 1.2's
# metal-only ECO on release 1.1's final database.
# SPARE-CELL ECO
# Runs on release 1.1's final database in a flow variant of its own, whose finishing steps write the DEF, the
# parasitics, the netlist and the GDS again. Release 1.1's stages are left as they are.
SPARE_ECO := $(BUILD)/spare_eco
SPARE_ECO_RESULTS := $(ORFS_WORK)/results/asap7/sme/spare_eco
SPARE_ECO_INPUTS = $(BUILD)/eco/sme.odb eco/spare_eco.tcl flow/config.mk tools/tools.mk

.PHONY: spare-eco
spare-eco: $(SPARE_ECO)/sme.odb

$(BUILD)/stamps/spare_eco: FORCE $(BUILD)/eco/sme.odb
	$(call stamp,$(SPARE_ECO_INPUTS),$(ORFS_SETTINGS))

$(SPARE_ECO)/sme.odb: $(BUILD)/stamps/spare_eco
	rm -rf $(SPARE_ECO_RESULTS)
	mkdir -p $(@D) $(SPARE_ECO_RESULTS)
	cp $(BUILD)/eco/sme.odb $(SPARE_ECO_RESULTS)/6_eco_start.odb
	cp $(BUILD)/eco/sme.sdc $(SPARE_ECO_RESULTS)/6_eco_start.sdc
	$(RUN_TIME) $(ORFS) FLOW_VARIANT=spare_eco run RUN_SCRIPT=eco/spare_eco.tcl RUN_LOG_NAME_STEM=6_spare_eco \
	  SME_ECO_TABLE=$(@D)/gates.tsv SME_ECO_NETS=$(@D)/nets.txt > $(@D)/eco.log
	grep '^ECO:' $(@D)/eco.log
	$(ORFS) FLOW_VARIANT=spare_eco do-6_report do-gds > $(@D)/finish.log
	cp $(SPARE_ECO_RESULTS)/6_1_fill.sdc $(SPARE_ECO_RESULTS)/6_final.sdc
	$(call keep_stage,6_final,$(SPARE_ECO_RESULTS))
	cp $(SPARE_ECO_RESULTS)/6_final.gds $(@D)/sme.gds
	cp $(SPARE_ECO_RESULTS)/6_final.spef $(@D)/sme.spef
	cp $(SPARE_ECO_RESULTS)/6_final.v $(@D)/sme.v
	$(call report_modes,6_final,$(SPARE_ECO_RESULTS)/6_final.spef,FLOW_VARIANT=spare_eco)

# OWN CHECKS ON THE ECO
# The checks of the layout and of the RTL read the ECO's database and the patched copy, and write beside release
# 1.1's.
ECO_CHECK_SETTINGS = FINAL_STAGE=spare_eco DESIGN_JSON=$(ECO_DESIGN_JSON) CHECKS=$(BUILD)/checks-eco

# PICTURE OF THE ECO
# The corner of the die around the slave, with the joined spare gates, the cells whose pins moved and the nets
# routed again marked.
.PHONY: eco-picture
eco-picture: $(SPARE_ECO)/sme.odb
	QT_QPA_PLATFORM=offscreen SME_DEF=$(SPARE_ECO)/sme.def SME_ECO_TABLE=$(SPARE_ECO)/gates.tsv \
	  SME_ECO_NETS=$(SPARE_ECO)/nets.txt SME_IMAGE=doc/sme_eco.png SME_IMAGE_AREA='12 140 52 169.29' \
	  SME_IMAGE_RESOLUTION=0.04 PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -no_splash -exit eco/picture.tcl \
	  > $(SPARE_ECO)/picture.log

# EQUIVALENCE OF THE ECO'S NETLIST
# The routed netlist against the patched copy, guided by release 1.1's synthesis stages, which the netlist still
# follows. The acknowledge synchronizers and the held request no longer start from the fabric reset alone, so the
# checker starts both designs from both resets.
.PHONY: eco-equiv
eco-equiv: $(PATCHED)/sources.done
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=spare_eco EQUIV_RTL='$$(PATCHED_RTL_FILES)' \
	  EQUIV_SYNTH=$(BUILD)/synth EQUIV_RESET='{ahb_hresetn: 0, rst_n: 0}'
