# EQUIVALENCE
# The netlist of a layout stage against the RTL, in functional mode. The scan outputs leave both designs and
# scan_en is held low. With two clocks the glitch and crossing rule is off; sign-off's crossing check covers that.
EQUIV ?= eqcheck
EQUIV_STAGE ?= place
EQUIV_BUDGET_S ?= 1200
EQUIV_THREADS ?= 4
EQUIV_DIR = $(BUILD)/equiv/$(EQUIV_STAGE)
# The design and the synthesis stages that the netlist is held to; the ECO's netlist takes the patched copy's.
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH ?= $(BUILD)/synth
# A reset for the checker to start both designs from, as a map of input values, held for EQUIV_RESET_CYCLES ticks.
EQUIV_RESET ?=
EQUIV_RESET_CYCLES ?= 12
EQUIV_NETLIST = $(CHECKS)/netlists/$(EQUIV_STAGE).v
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below. An x, undriven net or case pragma in the reference lets the netlist take any value
# there. Only exit 0 is a proof.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	python3 scripts/drop_port.py $< $(EQUIV_DIR)/in/net.v --port scan_out
	gatesyn ref --top sme $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/in/stages
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBS@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	$(if $(EQUIV_RESET),printf 'reset: %s\nreset_cycles: %s\n' '$(EQUIV_RESET)' '$(EQUIV_RESET_CYCLES)' >> $(EQUIV_DIR)/job.yaml)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; echo "equivalence: the $(EQUIV_STAGE) netlist is not proved equal to the RTL"; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/eqcheck.log

# GATED MACRO CLOCKS AGAINST RELEASE 1.2
# The low-power copy (with EQUIV_GATED_PATCH applied, if one is named) is synthesized in a folder of its own, and its
# netlist is proved equal to its own RTL. The netlist is then proved equal to release 1.2's patched RTL, whose macros
# take clk itself, once each macro clock gate has been folded into the enable pin that its macro pin answers to
# (EQUIV_GATED_PINS). The fold assumes that a gate passes an edge exactly when its enable or test enable is high as
# the clock rises, and that a macro does nothing on an edge of a clock pin whose enable pin is low. scan_en is held
# low, because the gates stop the macros in shift on purpose. It runs in the top build folder only.
EQUIV_GATED := $(BUILD)/equiv_gated
EQUIV_GATED_NAME ?= low_power
EQUIV_GATED_PATCH ?=
EQUIV_GATED_SDC ?= constraints/sme_compact_func.sdc
EQUIV_GATED_PINS := fakeram7_64x256:clk:ce_in fakeregfile_128x64:rclk:ren_in fakeregfile_128x64:wclk:wen_in
EQUIV_GATED_FOLDS := 10
EQUIV_GATED_RUN = $(EQUIV_GATED)/$(EQUIV_GATED_NAME)
EQUIV_GATED_SOURCES = $(addprefix $(EQUIV_GATED_RUN)/src/,$(RTL_FILES))

.PHONY: equiv-gated equiv-gated-bad
equiv-gated: low-power-sources
	$(if $(GRADE),$(error equiv-gated runs in the top build folder, not in a part's own))
	rm -rf $(EQUIV_GATED_RUN)
	mkdir -p $(EQUIV_GATED_RUN)/src $(EQUIV_GATED_RUN)/synth
	cp -r $(LOW_POWER_RTL)/rtl $(EQUIV_GATED_RUN)/src/rtl
	$(if $(EQUIV_GATED_PATCH),patch -d $(EQUIV_GATED_RUN)/src -p1 --no-backup-if-mismatch < $(EQUIV_GATED_PATCH))
	printf '%s\n' $(EQUIV_GATED_SOURCES) > $(EQUIV_GATED_RUN)/synth/sources.txt
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(EQUIV_THREADS) $(SYNTH) $(EQUIV_GATED_RUN)/synth/sources.txt \
	  $(EQUIV_GATED_SDC) $(EQUIV_GATED_RUN)/synth > $(EQUIV_GATED_RUN)/synth/synth.log 2>&1

	$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(EQUIV_GATED_NAME) EQUIV_DIR=$(EQUIV_GATED_RUN)/own \
	  EQUIV_NETLIST=$(EQUIV_GATED_RUN)/synth/sme.v EQUIV_RTL='$(EQUIV_GATED_SOURCES)' \
	  EQUIV_SYNTH=$(EQUIV_GATED_RUN)/synth

	python3 scripts/fold_macro_gates.py $(EQUIV_GATED_RUN)/synth/sme.v $(EQUIV_GATED_RUN)/folded.v \
	  $(addprefix --pin ,$(EQUIV_GATED_PINS)) --expect $(EQUIV_GATED_FOLDS) > $(EQUIV_GATED_RUN)/fold.log
	tail -1 $(EQUIV_GATED_RUN)/fold.log
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(EQUIV_GATED_NAME)_folded EQUIV_DIR=$(EQUIV_GATED_RUN)/released \
	  EQUIV_NETLIST=$(EQUIV_GATED_RUN)/folded.v EQUIV_RTL='$(PATCHED_RTL_FILES)' EQUIV_SYNTH=$(EQUIV_GATED_RUN)/synth
	echo "equiv-gated: the $(EQUIV_GATED_NAME) copy is proved equal to release 1.2's RTL, its macro gates taken as enables"

# A copy whose write gates take the read enable must be refuted at a register file's write enable, while its own
# netlist is still proved equal to its RTL.
EQUIV_GATED_BAD_PATCH ?= tests/cases/low_power_write_gate_on_read.patch
EQUIV_GATED_BAD_PIN ?= u_regfile.u_macro.wen_in

equiv-gated-bad: low-power-sources
	if $(MAKE) --no-print-directory equiv-gated EQUIV_GATED_NAME=bad EQUIV_GATED_PATCH=$(EQUIV_GATED_BAD_PATCH); then \
	  echo "equiv-gated proved the copy with $(EQUIV_GATED_BAD_PATCH)"; exit 1; \
	fi
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_GATED)/bad/own/eqcheck.log \
	  || { echo "the bad copy's netlist was not proved equal to its own RTL"; exit 1; }
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_GATED)/bad/released/eqcheck.log \
	  || { echo "the bad copy was not refuted against release 1.2's RTL"; exit 1; }
	grep -E 'Found difference for PO: \S*$(subst .,\.,$(EQUIV_GATED_BAD_PIN)) ' $(EQUIV_GATED)/bad/released/eqcheck.log \
	  || { echo "the bad copy was refuted, but not at $(EQUIV_GATED_BAD_PIN)"; exit 1; }
	echo "equiv-gated refuted the copy with $(EQUIV_GATED_BAD_PATCH), as it must"
