# PATCHED SOURCES
# Release 1.1's RTL and bench stay as they are. The ECO's design is a copy of them under the build folder with
# the patches of this folder applied, and is made again only when the content of a source or a patch changes.
PATCHED := $(BUILD)/patched
ECO_RTL_PATCH := eco/rtl.patch
# The engine-idle mend, applied after release 1.2's patch and kept apart so that release 1.1's handshake can be run
# under the bench with the mend alone (make eco-cases-frozen).
ECO_IDLE_PATCH := eco/idle.patch
ECO_TB_PATCH := eco/tb.patch
ECO_DESIGN_JSON := eco/design.json
# The 1.2 GHz grade's bench is this bench with one more patch, in a file of its own beside it.
GRADE_TB_PATCH := tb/grade_1200.patch
PATCHED_RTL_FILES = $(addprefix $(PATCHED)/,$(RTL_FILES))

.PHONY: eco-sources
eco-sources: $(PATCHED)/sources.done

$(BUILD)/stamps/patched: FORCE
	$(call stamp,$(RTL_FILES) tb/sme_tb.sv model/sme_model.sv $(ECO_RTL_PATCH) $(ECO_IDLE_PATCH) $(ECO_TB_PATCH) $(ECO_DESIGN_JSON) \
	  $(GRADE_TB_PATCH))

$(PATCHED)/sources.done: $(BUILD)/stamps/patched
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	cp --parents $(RTL_FILES) tb/sme_tb.sv model/sme_model.sv $(PATCHED)
	patch -d $(PATCHED) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(PATCHED) -p1 --no-backup-if-mismatch < $(ECO_IDLE_PATCH)
	patch -d $(PATCHED) -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH)
	cp $(PATCHED)/tb/sme_tb.sv $(PATCHED)/tb/sme_tb_1200.sv
	patch -s --no-backup-if-mismatch $(PATCHED)/tb/sme_tb_1200.sv < $(GRADE_TB_PATCH)
	touch $@

# SYNTHESIS OF THE PATCHED COPY
# Its netlist is the reference of the ECO's equivalence check, and its cones of the changed registers are what the
# spare gates must reproduce.
PATCHED_SYNTH := $(BUILD)/patched_synth

.PHONY: patched-synth
patched-synth: $(PATCHED_SYNTH)/sme.v

$(BUILD)/stamps/patched_synth: FORCE $(PATCHED)/sources.done
	$(call stamp,$(PATCHED_RTL_FILES) tools/synth.tcl $(SDC_FUNC),$(SYNTH) $(THREADS))

$(PATCHED_SYNTH)/sme.v: $(BUILD)/stamps/patched_synth
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(PATCHED_RTL_FILES) > $(@D)/sources.txt
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) $(RUN_TIME) \
	  $(SYNTH) $(@D)/sources.txt $(SDC_FUNC) $(@D) > $(@D)/synth.log 2>&1
	cat $(@D)/sme.summary.txt
