# EQUIVALENCE OF A PLANTED CHANGE
# A patch (ECO_MUTANT_PATCH) on the patched copy is synthesized and held to the patched RTL from both resets. Only a
# proof passes. On release 1.1's planted early request the checker finds a difference at ahb_hreadyout instead;
# with an empty patch it proves the fresh synthesis equal, which shows that the method can prove.
ECO_MUTANT := $(BUILD)/eco_mutant
ECO_MUTANT_PATCH ?= tests/cases/eco_mutant_reg_req_early.patch
ECO_MUTANT_NAME ?= eco_mutant

.PHONY: eco-mutant-equiv
eco-mutant-equiv: $(PATCHED)/sources.done
	rm -rf $(ECO_MUTANT)/$(ECO_MUTANT_NAME)
	mkdir -p $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/src $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/synth
	cd $(PATCHED) && cp --parents $(RTL_FILES) $(CURDIR)/$(ECO_MUTANT)/$(ECO_MUTANT_NAME)/src
	patch -d $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/src -p1 --no-backup-if-mismatch < $(ECO_MUTANT_PATCH)
	printf '%s\n' $(addprefix $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/src/,$(RTL_FILES)) \
	  > $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/synth/sources.txt
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) $(SYNTH) $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/synth/sources.txt \
	  $(SDC_FUNC) $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/synth > $(ECO_MUTANT)/$(ECO_MUTANT_NAME)/synth/synth.log 2>&1
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(ECO_MUTANT_NAME) \
	  EQUIV_NETLIST=$(ECO_MUTANT)/$(ECO_MUTANT_NAME)/synth/sme.v EQUIV_RTL='$$(PATCHED_RTL_FILES)' \
	  EQUIV_SYNTH=$(ECO_MUTANT)/$(ECO_MUTANT_NAME)/synth EQUIV_RESET='{ahb_hresetn: 0, rst_n: 0}'
