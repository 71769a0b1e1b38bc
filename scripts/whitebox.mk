# WHITE-BOX CLOCK GATING, MEMORY MAP AND COUNTERS
# The bench reads the macro models' contents, presets the counters and binds a monitor into every clock gate, so it runs
# on the RTL alone.
WHITEBOX_SOURCES = $(SIM_CELLS)/asap7_R.v $(RTL_FILES) $(MACRO_MODELS) model/sme_model.sv tests/whitebox_tb.sv

.PHONY: whitebox
whitebox: $(SIM_CELLS)/asap7_R.v
	mkdir -p $(CHECKS)/whitebox
	status=0; \
	$(call simulate,whitebox_tb,$(WHITEBOX_SOURCES)) > $(CHECKS)/whitebox/rtl.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)'$$'\t' $(CHECKS)/whitebox/rtl.log > $(CHECKS)/whitebox/rtl.items || true; \
	$(VERDICT) whitebox $(CHECKS)/whitebox/rtl.items; \
	if [ $$status -ne 0 ]; then echo "whitebox: the simulation ended with status $$status"; exit 1; fi
