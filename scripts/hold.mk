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
HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
HOLD_REPORT = $(CHECKS)/hold_buffers

hold-buffers:
	rm -rf $(HOLD_REPORT)
	mkdir -p $(HOLD_REPORT)
	for mode in func shift; do \
	  DESIGN=$(HOLD_DESIGN) SPEF=$(HOLD_SPEF) SDC=constraints/sme_$$mode.sdc MODE=$$mode HOLD_CELLS='$(HOLD_CELLS)' \
	    OUT=$(HOLD_REPORT) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/hold_buffers.tcl > $(HOLD_REPORT)/$$mode.log 2>&1 \
	    || { grep -h 'hold_buffers:\|Error' $(HOLD_REPORT)/$$mode.log; exit 1; }; \
	done
	DESIGN=$(HOLD_DESIGN) SPEF=$(HOLD_SPEF) SDC=constraints/sme_func.sdc ACTIVITY=$(HOLD_ACTIVITY) SCOPE=$(HOLD_SCOPE) \
	  HOLD_CELLS='$(HOLD_CELLS)' OUT=$(HOLD_REPORT) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_RUN) scripts/hold_power.tcl > $(HOLD_REPORT)/power.log 2>&1 \
	  || { grep -h 'hold_power:\|Error' $(HOLD_REPORT)/power.log; exit 1; }
	python3 scripts/hold_buffers.py $(HOLD_REPORT) --margin $(HOLD_MARGIN) --report $(HOLD_REPORT)/report.txt
	cat $(HOLD_REPORT)/report.txt
