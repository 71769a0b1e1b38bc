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
