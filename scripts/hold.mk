.PHONY: hold-buffers

# HOLD BUFFERS
# This is a report rather than a check. It fails only when an input is missing, no buffer is found or a buffer
# cannot be classed. The activity is the workload's as the power check of make signoff keeps it, and HOLD_ACTIVITY
# may name a VCD or SAIF of another run instead, whose bench instance is HOLD_SCOPE.
HOLD_STAGE ?= $(FINAL_STAGE)
HOLD_DESIGN ?= $(BUILD)/$(HOLD_STAGE)/sme.def
HOLD_SPEF ?= $(BUILD)/$(HOLD_STAGE)/sme.spef
HOLD_ACTIVITY ?= $(BUILD)/signoff-full/activity/activity.tcl
HOLD_SCOPE ?= sme_tb/dut
HOLD_CELLS ?= hold*
# The repair margin is the flow's own, from its settings or from the files that they include, read in make's order.
setting_files = $(foreach included,$(shell sed -n 's/^include *//p' $(1)),$(call setting_files,$(included))) $(1)
FLOW_SETTING_FILES = $(call setting_files,$(FLOW_CONFIG))
HOLD_MARGIN := $(lastword $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(FLOW_SETTING_FILES)))
HOLD_REPORT = $(CHECKS)/hold_buffers

hold-buffers:
	rm -rf $(HOLD_REPORT)
	mkdir -p $(HOLD_REPORT)
	for mode in func shift; do \
	  DESIGN=$(HOLD_DESIGN) SPEF=$(HOLD_SPEF) SDC=$(SDC_PREFIX)_$$mode.sdc MODE=$$mode HOLD_CELLS='$(HOLD_CELLS)' \
	    OUT=$(HOLD_REPORT) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/hold_buffers.tcl > $(HOLD_REPORT)/$$mode.log 2>&1 \
	    || { grep -h 'hold_buffers:\|Error' $(HOLD_REPORT)/$$mode.log; exit 1; }; \
	done
	DESIGN=$(HOLD_DESIGN) SPEF=$(HOLD_SPEF) SDC=$(SDC_FUNC) ACTIVITY=$(HOLD_ACTIVITY) SCOPE=$(HOLD_SCOPE) \
	  HOLD_CELLS='$(HOLD_CELLS)' OUT=$(HOLD_REPORT) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_RUN) scripts/hold_power.tcl > $(HOLD_REPORT)/power.log 2>&1 \
	  || { grep -h 'hold_power:\|Error' $(HOLD_REPORT)/power.log; exit 1; }
	python3 scripts/hold_buffers.py $(HOLD_REPORT) --margin $(HOLD_MARGIN) --report $(HOLD_REPORT)/report.txt
	cat $(HOLD_REPORT)/report.txt

# The shift session must fail when the registers behind the clock gates get no clock, which the kit's own
# libraries caused before the session read mended copies.
HOLD_BAD = $(HOLD_REPORT)_bad
.PHONY: hold-buffers-bad
hold-buffers-bad:
	rm -rf $(HOLD_BAD)
	mkdir -p $(HOLD_BAD)
	sed -f tests/cases/hold_shift_gates_disabled.sed $(SDC_SHIFT) > $(HOLD_BAD)/shift.sdc
	if DESIGN=$(HOLD_DESIGN) SPEF=$(HOLD_SPEF) SDC=$(HOLD_BAD)/shift.sdc MODE=shift HOLD_CELLS='$(HOLD_CELLS)' \
	  OUT=$(HOLD_BAD) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/hold_buffers.tcl > $(HOLD_BAD)/shift.log 2>&1; then \
	  echo "hold-buffers-bad: the shift session passed with every clock gate disabled"; exit 1; \
	fi
	grep 'scan inputs have no hold path in shift mode' $(HOLD_BAD)/shift.log

# HOLD GAP
# Sign-off's hold slack at FF against the flow's own estimate of it, per end, for the estimate of each repair: the
# placement at the tree stage, the global routes, and the extracted wires that the ECO stage reads. The sessions
# load the database and both modes as the flow does, at most GAP_THREADS threads each. GAP_DATABASE holds sme.odb,
# sme.sdc and sme.spef, and GAP_SIGNOFF is a sign-off run of that database.
GAP_DATABASE ?= $(BUILD)/$(FINAL_STAGE)
GAP_SIGNOFF ?= $(BUILD)/signoff-full
GAP_REPORT ?= $(CHECKS)/hold_gap
GAP_KNOWN_END ?= u_gather.buffer[3].data[252]$$_DFF_P_/SI
GAP_NEAR ?= 40
GAP_THREADS ?= 4
GAP_ESTIMATES := placement global_route extraction
GAP_LIMITS = --known-end '$(GAP_KNOWN_END)' --near $(GAP_NEAR) --margin $(HOLD_MARGIN)

.PHONY: hold-gap hold-gap-bad hold-gap-ports
hold-gap:
	rm -rf $(GAP_REPORT)
	mkdir -p $(GAP_REPORT)
	ls $(GAP_DATABASE)/sme.odb $(GAP_DATABASE)/sme.sdc $(GAP_DATABASE)/sme.spef > /dev/null
	ls $(GAP_SIGNOFF)/timing/func/FF/sta.tsv $(GAP_SIGNOFF)/timing/shift/FF/sta.tsv > /dev/null
	test -n '$(GAP_KNOWN_END)' || { echo "hold-gap: no known end in the sign-off run $(GAP_SIGNOFF)"; exit 1; }
	for estimate in $(GAP_ESTIMATES); do \
	  $(ORFS) NUM_CORES=$(GAP_THREADS) WORK_HOME=$(abspath $(GAP_REPORT))/orfs RESULTS_DIR=$(abspath $(GAP_DATABASE)) \
	    run RUN_SCRIPT=scripts/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap_$$estimate SME_GAP_ESTIMATE=$$estimate \
	    SME_GAP_SPEF=$(abspath $(GAP_DATABASE))/sme.spef SME_GAP_TABLE=$(abspath $(GAP_REPORT))/$$estimate.tsv \
	    > $(GAP_REPORT)/$$estimate.log \
	    || { grep -h 'hold_gap:\|Error' $(GAP_REPORT)/$$estimate.log; exit 1; }; \
	  grep -h '^hold_gap:' $(GAP_REPORT)/$$estimate.log; \
	done
	python3 scripts/hold_gap.py $(GAP_REPORT) --signoff $(GAP_SIGNOFF) $(GAP_LIMITS)
	cat $(GAP_REPORT)/report.txt

# A sign-off table cut off inside a slack row, and a sign-off run without its shift mode, must each stop the report.
GAP_BAD = $(GAP_REPORT)_bad
hold-gap-bad:
	rm -rf $(GAP_BAD)
	mkdir -p $(GAP_BAD)/cut/timing/func/FF $(GAP_BAD)/cut/timing/shift/FF $(GAP_BAD)/half/timing/func/FF
	cp tests/cases/hold_gap_sta_cut.tsv $(GAP_BAD)/cut/timing/func/FF/sta.tsv
	cp $(GAP_SIGNOFF)/timing/shift/FF/sta.tsv $(GAP_BAD)/cut/timing/shift/FF/sta.tsv
	cp $(GAP_SIGNOFF)/timing/func/FF/sta.tsv $(GAP_BAD)/half/timing/func/FF/sta.tsv
	! python3 scripts/hold_gap.py $(GAP_BAD) --signoff $(GAP_BAD)/cut $(GAP_LIMITS) 2> $(GAP_BAD)/cut.txt
	grep 'slack line not understood' $(GAP_BAD)/cut.txt
	! python3 scripts/hold_gap.py $(GAP_BAD) --signoff $(GAP_BAD)/half $(GAP_LIMITS) 2> $(GAP_BAD)/half.txt
	grep 'missing input' $(GAP_BAD)/half.txt

# PORT BUFFERS AGAINST A MINIMUM INPUT DELAY
# Reads the classed buffers that make hold-buffers leaves in HOLD_REPORT.
GAP_PORTS_REPORT ?= $(CHECKS)/hold_ports
GAP_INPUT_DELAYS ?= 10 20 30 40
hold-gap-ports:
	mkdir -p $(GAP_PORTS_REPORT)
	python3 scripts/hold_ports.py $(HOLD_REPORT) --margin $(HOLD_MARGIN) --delays $(GAP_INPUT_DELAYS) \
	  > $(GAP_PORTS_REPORT)/report.txt
	cat $(GAP_PORTS_REPORT)/report.txt

# SRAM PATHS AND CLOCK LEAD
# The worst setup slack at SS and hold slack at FF of the paths into each group of macro pins and out of the read
# data, and each macro clock pin's lead on the mean arrival at the clk registers, on the flow's extracted wires.
SRAM_REPORT ?= $(CHECKS)/sram_timing
SRAM_STAGE ?= $(FINAL_STAGE)
# A stage before routing is read with estimated wires: set SRAM_SPEF empty.
SRAM_SPEF ?= $(BUILD)/$(SRAM_STAGE)/sme.spef

.PHONY: sram-timing
sram-timing:
	rm -rf $(SRAM_REPORT)
	mkdir -p $(SRAM_REPORT)
	for corner in SS FF; do \
	  DESIGN=$(BUILD)/$(SRAM_STAGE)/sme.def SPEF=$(SRAM_SPEF) SDC=$(SDC_FUNC) CORNER=$$corner \
	    OUT=$(SRAM_REPORT) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/sram_timing.tcl > $(SRAM_REPORT)/$$corner.log 2>&1 \
	    || { grep -h 'sram_timing:\|Error' $(SRAM_REPORT)/$$corner.log; exit 1; }; \
	done
	cat $(SRAM_REPORT)/paths_SS.tsv $(SRAM_REPORT)/paths_FF.tsv $(SRAM_REPORT)/lead_FF.tsv $(SRAM_REPORT)/launch_lead_FF.tsv

# CLOCK TREE BY LEVEL
# A report: the clk tree of a stage level by level, the SRAM clock feeds, and the arrivals of the reference register
# and of each input group's capture registers, at SS and at FF, from the hand-off's written constraints and
# parasitics (or, with TREE_SPEF empty, wires estimated from the placement). TREE_NO_DRIVERS=1 reads the constraints
# without their input drivers, as the clock files are written. It fails only on a missing input or a tree that it
# cannot walk. The bad input is the written constraints without the reference register.
TREE_STAGE ?= $(FINAL_STAGE)
TREE_DESIGN ?= $(BUILD)/$(TREE_STAGE)/sme.def
TREE_SDC ?= $(BUILD)/views/sme_func.sdc
TREE_SPEF ?= $(BUILD)/views/sme_CORNER.spef
TREE_NO_DRIVERS ?= 1
TREE_REPORT ?= $(CHECKS)/tree_levels
.PHONY: tree-levels tree-levels-bad
tree-levels:
	rm -rf $(TREE_REPORT)
	mkdir -p $(TREE_REPORT)
	for corner in SS FF; do \
	  spef=$(subst CORNER,$$(echo $$corner | tr A-Z a-z),$(TREE_SPEF)); \
	  NO_DRIVERS=$(TREE_NO_DRIVERS) DESIGN=$(TREE_DESIGN) SDC=$(TREE_SDC) SPEF=$$spef CORNER=$$corner OUT=$(TREE_REPORT) \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/tree_levels.tcl > $(TREE_REPORT)/$$corner.log 2>&1 \
	    || { grep -h 'tree_levels:\|Error' $(TREE_REPORT)/$$corner.log; exit 1; }; \
	  grep -h '^tree_levels:' $(TREE_REPORT)/$$corner.log; \
	done
	for corner in SS FF; do cat $(TREE_REPORT)/levels_$$corner.tsv $(TREE_REPORT)/ports_$$corner.tsv; done

tree-levels-bad:
	rm -rf $(TREE_REPORT)_bad
	mkdir -p $(TREE_REPORT)_bad
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(TREE_SDC) > $(TREE_REPORT)_bad/no_reference.sdc
	! NO_DRIVERS=$(TREE_NO_DRIVERS) DESIGN=$(TREE_DESIGN) SDC=$(TREE_REPORT)_bad/no_reference.sdc SPEF= CORNER=FF \
	  OUT=$(TREE_REPORT)_bad FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/tree_levels.tcl > $(TREE_REPORT)_bad/FF.log 2>&1
	grep 'tree_levels: the constraints name no reference register for clk' $(TREE_REPORT)_bad/FF.log
