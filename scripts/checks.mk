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
FLOORPLAN_CONFIG = $(FLOW_CONFIG)
PLACED_DEF = $(BUILD)/$(PLACED_STAGE)/sme.def
PLACED_SDC = $(SDC_PREFIX)_$$mode.sdc
RESET4STATE_SOURCES = $(SIM_CELLS)/asap7_R.v $(RTL_FILES) $(MACRO_MODELS)
CLOCK_DESIGN = $(BUILD)/$(CLOCK_STAGE)/sme.def
CLOCK_SPEF ?=
FINAL_DEF = $(BUILD)/$(FINAL_STAGE)/sme.def
FINAL_NETLIST = $(CHECKS)/netlists/$(FINAL_STAGE).v
SCAN_ORDER_DIR ?= $(BUILD)/cts

.PHONY: check-floorplan check-placed reset4state reset4state-final clock-tree vt-mix leakage-tt scan-chains scan-shift \
  scan-chains-bad scan-shift-bad checks

# NETLISTS OF LAYOUT STAGES
$(CHECKS)/netlists/%.v: $(BUILD)/%/sme.def
	mkdir -p $(@D)
	DESIGN=$< NETLIST=$@ FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/def_to_verilog.tcl > $(@D)/$*.log 2>&1

# FLOORPLAN
# A layout whose die is taken over (FLOORPLAN_DIE, width and height in um) is held to that die, and its utilization
# is reported at the judged stage and at each of FLOORPLAN_OUTLINE_STAGES instead of being held to the target.
FLOORPLAN_DIE ?=
FLOORPLAN_OUTLINE_STAGES ?=
FLOORPLAN_HELD_DIE = $(if $(FLOORPLAN_DIE),DIE='$(FLOORPLAN_DIE)' STAGE=$(FLOORPLAN_STAGE))
# A macro edge within this distance of a core edge, in um, counts as against it.
FLUSH_TOLERANCE ?= 0.6

# $(call floorplan_outline,STAGE)
define floorplan_outline
DESIGN=$(BUILD)/$(1)/sme.def CONFIG=$(FLOORPLAN_CONFIG) ITEMS=$(CHECKS)/floorplan/$(1).items DIE='$(FLOORPLAN_DIE)' \
  STAGE=$(1) OUTLINE_ONLY=1 FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/check_floorplan.tcl \
  > $(CHECKS)/floorplan/$(1).log 2>&1;
endef

check-floorplan:
	mkdir -p $(CHECKS)/floorplan
	DESIGN=$(FLOORPLAN_DEF) CONFIG=$(FLOORPLAN_CONFIG) ITEMS=$(CHECKS)/floorplan/layout.items $(FLOORPLAN_HELD_DIE) \
	  FLUSH_TOLERANCE=$(FLUSH_TOLERANCE) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(CHECKS)/floorplan/layout.log 2>&1
	$(foreach stage,$(FLOORPLAN_OUTLINE_STAGES),$(call floorplan_outline,$(stage)))
	$(VERDICT) floorplan $(CHECKS)/floorplan/layout.items \
	  $(foreach stage,$(FLOORPLAN_OUTLINE_STAGES),$(CHECKS)/floorplan/$(stage).items)

# A small layout with a square die of another size, a short row and its routing up to M9 must fail.
FLOORPLAN_BAD := $(CHECKS)/floorplan_bad
FLOORPLAN_BAD_KEYS = aspect layers.setting row_gaps $(if $(FLOORPLAN_DIE),die.$(FLOORPLAN_STAGE),utilization)

.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p $(FLOORPLAN_BAD)
	DESIGN=tests/cases/floorplan_bad.def CONFIG=tests/cases/floorplan_bad.mk ITEMS=$(FLOORPLAN_BAD)/layout.items \
	  $(FLOORPLAN_HELD_DIE) FLUSH_TOLERANCE=$(FLUSH_TOLERANCE) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_BAD)/layout.log 2>&1
	if $(VERDICT) floorplan $(FLOORPLAN_BAD)/layout.items; then echo "check-floorplan passed floorplan_bad.def"; exit 1; fi
	for key in $(FLOORPLAN_BAD_KEYS); do \
	  grep -q '^FAIL'$$'\t'"floorplan.$$key"$$'\t' $(FLOORPLAN_BAD)/layout.items \
	    || { echo "floorplan_bad.def did not fail floorplan.$$key"; exit 1; }; \
	done
	echo "check-floorplan failed on floorplan_bad.def, as it must"

# SCAN CHAINS
# The chains are traced on the final netlist and held to the scan plan and to the order handed to the tester.
SCAN_CHAINS_OUT ?= $(CHECKS)/scan_chains
SCAN_RULES = --unscanned '$(UNSCANNED)' --unscanned '$(SPARE_FLOPS)' --sync-first '$(SYNC_FIRST)'

scan-chains: $(FINAL_NETLIST)
	mkdir -p $(SCAN_CHAINS_OUT)
	rm -f $(SCAN_CHAINS_OUT)/$(FINAL_STAGE).items
	python3 scripts/scan_chains.py $< --order $(SCAN_ORDER_DIR) --items $(SCAN_CHAINS_OUT)/$(FINAL_STAGE).items \
	  $(SCAN_RULES) | tee $(SCAN_CHAINS_OUT)/$(FINAL_STAGE).txt
	$(VERDICT) scan_chains $(SCAN_CHAINS_OUT)/$(FINAL_STAGE).items

# PLACED DATABASE
# Each mode's constraints are read in a session of their own. The spare clusters are those of the specification,
# and a layout with another core sets its own count.
SPARE_CLUSTERS ?= 36
SPARE_PLAN := SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_PITCH_UM=20 \
  SPARE_MIX='tie 1 inv 2 buf 1 nand 2 nor 2 aoi 1 oai 1 aoi22 1 mux 1 flop 1'

check-placed:
	mkdir -p $(CHECKS)/placed
	for mode in func shift; do \
	  DESIGN=$(PLACED_DEF) SDC=$(PLACED_SDC) MODE=$$mode $(SPARE_PLAN) \
	    ITEMS=$(CHECKS)/placed/$$mode.items FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_RUN) scripts/check_placed.tcl > $(CHECKS)/placed/$$mode.log 2>&1 || true; \
	done
	$(VERDICT) placed $(CHECKS)/placed/func.items $(CHECKS)/placed/shift.items

# The placed DEF with one spare flop moved out of its cluster and one cluster's tie cut from its net, read with
# constraints that name a port the block lacks and leave the others without delays, must fail.
PLACED_BAD := $(CHECKS)/placed_bad

.PHONY: check-placed-bad
check-placed-bad:
	rm -rf $(PLACED_BAD)
	mkdir -p $(PLACED_BAD)
	sed -f tests/cases/spares_scattered.sed $(PLACED_DEF) > $(PLACED_BAD)/sme.def
	grep -q '^ *- spare_r03c01_flop_0 .*( 5022 150120 )' $(PLACED_BAD)/sme.def
	! grep -q 'spare_r05c02_tie L' $(PLACED_BAD)/sme.def
	cp $(basename $(PLACED_DEF)).dont_touch $(PLACED_BAD)/sme.dont_touch
	DESIGN=$(PLACED_BAD)/sme.def SDC=tests/cases/placed_port_missing.sdc MODE=func $(SPARE_PLAN) ITEMS=$(PLACED_BAD)/func.items \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/check_placed.tcl > $(PLACED_BAD)/func.log 2>&1 || true
	if $(VERDICT) placed_bad $(PLACED_BAD)/func.items; then \
	  echo "check-placed passed the DEF edited by tests/cases/spares_scattered.sed"; exit 1; \
	fi
	for key in func.sdc func.check_setup spares; do \
	  grep -q '^FAIL'$$'\t'"placed.$$key"$$'\t' $(PLACED_BAD)/func.items \
	    || { echo "the bad placed design did not fail placed.$$key"; exit 1; }; \
	done
	grep -q 'r03c01 spreads over' $(PLACED_BAD)/func.items
	grep -q 'spare_r05c02_[a-z0-9]*_[0-9]*/[A-Z0-9]* is not tied' $(PLACED_BAD)/func.items
	echo "check-placed failed on the bad placed design, as it must"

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
# The shift takes its lengths and inversions from the handed-off plusargs. A shift cannot see the order inside a
# chain, so the trace in front of it holds the netlist to the handed-off table.
SCAN_SHIFT_OUT ?= $(CHECKS)/scan_shift
# More sources and plusargs of the shift run, which a part may set (none by default)
SCAN_SHIFT_EXTRA ?=

scan-shift: $(FINAL_NETLIST) $(SIM_CELL_MODELS)
	mkdir -p $(SCAN_SHIFT_OUT)
	rm -f $(SCAN_SHIFT_OUT)/*.items
	python3 scripts/scan_chains.py $< --order $(SCAN_ORDER_DIR) --order-only --key scan_shift \
	  --items $(SCAN_SHIFT_OUT)/order.items | tee $(SCAN_SHIFT_OUT)/chains.txt
	status=0; \
	$(call simulate_gates,scan_shift_tb,$< $(MACRO_MODELS) tests/scan_shift_tb.sv -f $(SCAN_ORDER_DIR)/scan_chains.f$(if $(SCAN_SHIFT_EXTRA), $(SCAN_SHIFT_EXTRA))) \
	  > $(SCAN_SHIFT_OUT)/$(FINAL_STAGE).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)'$$'\t' $(SCAN_SHIFT_OUT)/$(FINAL_STAGE).log > $(SCAN_SHIFT_OUT)/$(FINAL_STAGE).items || \
	  printf 'FAIL\tscan_shift.run\t\tthe simulation printed no result\n' > $(SCAN_SHIFT_OUT)/$(FINAL_STAGE).items; \
	$(VERDICT) scan_shift $(SCAN_SHIFT_OUT)/order.items $(SCAN_SHIFT_OUT)/$(FINAL_STAGE).items; \
	if [ $$status -ne 0 ]; then echo "scan-shift: the simulation ended with status $$status"; exit 1; fi

# BAD HANDED-OFF ORDERS
# Each case edits a copy of the handed-off order, and the check must fail on the item that the edit breaks. The
# chain rules must also fail on the small netlist with a flop on the wrong clock, a scan enable tied low and a
# chain ending on a synchronizer's first stage.
SCAN_BAD := $(CHECKS)/scan_bad

# $(call scan_bad_orders,FOLDER)
define scan_bad_orders
	rm -rf $(1)
	mkdir -p $(1)/swapped $(1)/dropped $(1)/inverted
	sed -f tests/cases/scan_order_swapped.sed $(SCAN_ORDER_DIR)/scan_chains.tsv > $(1)/swapped/scan_chains.tsv
	sed -f tests/cases/scan_order_dropped.sed $(SCAN_ORDER_DIR)/scan_chains.tsv > $(1)/dropped/scan_chains.tsv
	cp $(SCAN_ORDER_DIR)/scan_chains.f $(1)/swapped
	cp $(SCAN_ORDER_DIR)/scan_chains.f $(1)/dropped
	cp $(SCAN_ORDER_DIR)/scan_chains.tsv $(1)/inverted
	sed -f tests/cases/scan_order_inverted.sed $(SCAN_ORDER_DIR)/scan_chains.f > $(1)/inverted/scan_chains.f
	! cmp -s $(1)/swapped/scan_chains.tsv $(SCAN_ORDER_DIR)/scan_chains.tsv
	! cmp -s $(1)/dropped/scan_chains.tsv $(SCAN_ORDER_DIR)/scan_chains.tsv
	! cmp -s $(1)/inverted/scan_chains.f $(SCAN_ORDER_DIR)/scan_chains.f
endef

# $(call expect_failure,TARGET,FOLDER,ITEMS FILE,KEY): the target runs on the order in FOLDER and writes there.
define expect_failure
	if $(MAKE) --no-print-directory $(1) SCAN_ORDER_DIR=$(2) SCAN_CHAINS_OUT=$(2) SCAN_SHIFT_OUT=$(2); then \
	  echo "$(1) passed the bad order in $(2)"; exit 1; \
	fi
	grep -q '^FAIL'$$'\t''$(4)'$$'\t' $(2)/$(3) || { echo "$(1) failed on $(2), but not on $(4)"; exit 1; }
endef

scan-chains-bad: $(FINAL_NETLIST)
	$(call scan_bad_orders,$(SCAN_BAD)/chains)
	$(call expect_failure,scan-chains,$(SCAN_BAD)/chains/swapped,$(FINAL_STAGE).items,scan_chains.order)
	$(call expect_failure,scan-chains,$(SCAN_BAD)/chains/dropped,$(FINAL_STAGE).items,scan_chains.order)
	$(call expect_failure,scan-chains,$(SCAN_BAD)/chains/inverted,$(FINAL_STAGE).items,scan_chains.lengths)
	python3 scripts/scan_chains.py tests/cases/scan_tiny_broken.v --items $(SCAN_BAD)/chains/tiny.items $(SCAN_RULES)
	if $(VERDICT) scan_chains $(SCAN_BAD)/chains/tiny.items; then echo "scan_tiny_broken.v passed"; exit 1; fi
	for key in domains enable ends; do \
	  grep -q '^FAIL'$$'\t'"scan_chains.$$key"$$'\t' $(SCAN_BAD)/chains/tiny.items \
	    || { echo "scan_tiny_broken.v did not fail scan_chains.$$key"; exit 1; }; \
	done
	echo "scan-chains failed on every bad order and on scan_tiny_broken.v, as it must"

# A shift cannot see two flops swapped or a table one flop short, so only the trace fails those cases. The shift
# must fail the chain whose inversion is turned over.
scan-shift-bad: $(FINAL_NETLIST) $(SIM_CELL_MODELS)
	$(call scan_bad_orders,$(SCAN_BAD)/shift)
	$(call expect_failure,scan-shift,$(SCAN_BAD)/shift/swapped,order.items,scan_shift.order)
	$(call expect_failure,scan-shift,$(SCAN_BAD)/shift/dropped,order.items,scan_shift.order)
	$(call expect_failure,scan-shift,$(SCAN_BAD)/shift/inverted,order.items,scan_shift.lengths)
	grep -q '^FAIL'$$'\t''scan_shift.chain5'$$'\t' $(SCAN_BAD)/shift/inverted/$(FINAL_STAGE).items \
	  || { echo "the shift passed chain 5 with its inversion turned over"; exit 1; }
	echo "scan-shift failed on the bad orders, as it must"

# Every own check on the final database, after the sign-off command.
checks:
	status=0; \
	for target in check-floorplan reset4state reset4state-final clock-tree vt-mix leakage-tt scan-chains scan-shift \
	    whitebox; do \
	  $(MAKE) --no-print-directory $$target FLOORPLAN_STAGE=place CLOCK_STAGE=$(FINAL_STAGE) \
	    CLOCK_SPEF=$(BUILD)/$(FINAL_STAGE)/sme.spef || status=1; \
	done; \
	exit $$status
