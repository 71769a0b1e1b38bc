OPENROAD_RUN := openroad -no_splash -no_init -exit
STA_RUN := sta -no_splash -exit
CHECKS := $(BUILD)/checks
PENDING := signoff/pending
MACRO_MODELS := model/fakeram7_64x256.sv model/fakeregfile_128x64.sv
VERDICT = python3 scripts/verdict.py --pending $(PENDING)

include tools/sim.mk
include tools/equiv.mk

# Flops planned outside the chains, and the first stages of the synchronizers, by instance name.
UNSCANNED := *u_reset_sync.*
SPARE_FLOPS := spare_*
SYNC_FIRST := *_sync.meta*

# STAGES AND FILES JUDGED
FLOORPLAN_STAGE ?= place
PLACED_STAGE ?= place
CLOCK_STAGE ?= cts
FINAL_STAGE ?= eco
FLOORPLAN_DEF = $(BUILD)/$(FLOORPLAN_STAGE)/sme.def
FLOORPLAN_CONFIG = flow/config.mk
FLOORPLAN_NETLIST = $(CHECKS)/netlists/$(FLOORPLAN_STAGE).v
PLACED_DEF = $(BUILD)/$(PLACED_STAGE)/sme.def
PLACED_SDC = constraints/sme_$$mode.sdc
RESET4STATE_SOURCES = $(SIM_CELLS)/asap7_R.v $(RTL_FILES) $(MACRO_MODELS)
CLOCK_DESIGN = $(BUILD)/$(CLOCK_STAGE)/sme.def
CLOCK_SPEF ?=
FINAL_DEF = $(BUILD)/$(FINAL_STAGE)/sme.def
FINAL_NETLIST = $(CHECKS)/netlists/$(FINAL_STAGE).v

.PHONY: check-floorplan check-placed reset4state reset4state-final clock-tree vt-mix leakage-tt scan-shift checks

# NETLISTS OF LAYOUT STAGES
$(CHECKS)/netlists/%.v: $(BUILD)/%/sme.def
	mkdir -p $(@D)
	DESIGN=$< NETLIST=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/def_to_verilog.tcl > $(@D)/$*.log 2>&1

# FLOORPLAN AND SCAN PLAN
check-floorplan: $(FLOORPLAN_NETLIST)
	mkdir -p $(CHECKS)/floorplan
	DESIGN=$(FLOORPLAN_DEF) CONFIG=$(FLOORPLAN_CONFIG) ITEMS=$(CHECKS)/floorplan/layout.items \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(CHECKS)/floorplan/layout.log 2>&1
	python3 scripts/scan_chains.py $< --items $(CHECKS)/floorplan/chains.items \
	  --unscanned '$(UNSCANNED)' --unscanned '$(SPARE_FLOPS)' --sync-first '$(SYNC_FIRST)' | tee $(CHECKS)/floorplan/chains.txt
	$(VERDICT) floorplan $(CHECKS)/floorplan/layout.items $(CHECKS)/floorplan/chains.items

# PLACED DATABASE
# Each mode's constraints are read in a session of their own. The spare clusters are those of the specification.
SPARE_PLAN := SPARE_CLUSTERS=36 SPARE_PITCH_UM=20 \
  SPARE_MIX='tie 1 inv 2 buf 1 nand 2 nor 2 aoi 1 oai 1 aoi22 1 mux 1 flop 1'

check-placed:
	mkdir -p $(CHECKS)/placed
	for mode in func shift; do \
	  DESIGN=$(PLACED_DEF) SDC=$(PLACED_SDC) MODE=$$mode $(SPARE_PLAN) \
	    ITEMS=$(CHECKS)/placed/$$mode.items FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_RUN) scripts/check_placed.tcl > $(CHECKS)/placed/$$mode.log 2>&1 || true; \
	done
	$(VERDICT) placed $(CHECKS)/placed/func.items $(CHECKS)/placed/shift.items

# FOUR-STATE RESET
# The RTL instantiates the kit's clock gate, so the RTL run takes the cell models too.
reset4state: $(SIM_CELLS)/asap7_R.v
	mkdir -p $(CHECKS)/reset4state
	$(call simulate,reset4state_tb,$(RESET4STATE_SOURCES) tests/reset4state_tb.sv) \
	  > $(CHECKS)/reset4state/rtl.log 2>&1
	grep -E '^(PASS|FAIL)'$$'\t' $(CHECKS)/reset4state/rtl.log > $(CHECKS)/reset4state/rtl.items || true
	$(VERDICT) reset4state $(CHECKS)/reset4state/rtl.items

reset4state-final: $(FINAL_NETLIST) $(SIM_CELL_MODELS)
	mkdir -p $(CHECKS)/reset4state
	$(call simulate_gates,reset4state_tb,$< $(MACRO_MODELS) tests/reset4state_tb.sv +check=reset4state_netlist) \
	  > $(CHECKS)/reset4state/$(FINAL_STAGE).log 2>&1
	grep -E '^(PASS|FAIL)'$$'\t' $(CHECKS)/reset4state/$(FINAL_STAGE).log > $(CHECKS)/reset4state/$(FINAL_STAGE).items || true
	$(VERDICT) reset4state_netlist $(CHECKS)/reset4state/$(FINAL_STAGE).items

# CLOCK TREE
# Wires are estimated from the placement unless CLOCK_SPEF names extracted parasitics of the same database.
clock-tree:
	mkdir -p $(CHECKS)/clock_tree
	DESIGN=$(CLOCK_DESIGN) SPEF=$(CLOCK_SPEF) ITEMS=$(CHECKS)/clock_tree/$(CLOCK_STAGE).items FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_RUN) scripts/clock_tree.tcl > $(CHECKS)/clock_tree/$(CLOCK_STAGE).log 2>&1
	$(VERDICT) clock_tree $(CHECKS)/clock_tree/$(CLOCK_STAGE).items

# THRESHOLD MIX AND LEAKAGE
vt-mix:
	mkdir -p $(CHECKS)/vt_mix
	python3 scripts/vt_mix.py $(FINAL_DEF) --items $(CHECKS)/vt_mix/$(FINAL_STAGE).items
	$(VERDICT) vt_mix $(CHECKS)/vt_mix/$(FINAL_STAGE).items

leakage-tt: $(FINAL_NETLIST)
	mkdir -p $(CHECKS)/leakage_tt
	NETLIST=$< ITEMS=$(CHECKS)/leakage_tt/$(FINAL_STAGE).items FLOW_HOME=$(FLOW_HOME) \
	  $(STA_RUN) scripts/leakage_tt.tcl | tee $(CHECKS)/leakage_tt/$(FINAL_STAGE).log
	$(VERDICT) leakage_tt $(CHECKS)/leakage_tt/$(FINAL_STAGE).items

# SCAN SHIFT
scan-shift: $(FINAL_NETLIST) $(SIM_CELL_MODELS)
	mkdir -p $(CHECKS)/scan_shift
	python3 scripts/scan_chains.py $< --plusargs $(CHECKS)/scan_shift/chains.f | tee $(CHECKS)/scan_shift/chains.txt || true
	$(call simulate_gates,scan_shift_tb,$< $(MACRO_MODELS) tests/scan_shift_tb.sv -f $(CHECKS)/scan_shift/chains.f) \
	  > $(CHECKS)/scan_shift/$(FINAL_STAGE).log 2>&1
	grep -E '^(PASS|FAIL)'$$'\t' $(CHECKS)/scan_shift/$(FINAL_STAGE).log > $(CHECKS)/scan_shift/$(FINAL_STAGE).items || true
	$(VERDICT) scan_shift $(CHECKS)/scan_shift/$(FINAL_STAGE).items

# Every own check on the final database, after the sign-off command.
checks:
	status=0; \
	for target in check-floorplan reset4state reset4state-final clock-tree vt-mix leakage-tt scan-shift whitebox; do \
	  $(MAKE) --no-print-directory $$target FLOORPLAN_STAGE=place CLOCK_STAGE=$(FINAL_STAGE) \
	    CLOCK_SPEF=$(BUILD)/$(FINAL_STAGE)/sme.spef || status=1; \
	done; \
	exit $$status
