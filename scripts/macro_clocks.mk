# MACRO CLOCK EDGES
# A monitor bound into the macro models counts the rising edges at each macro clock pin by cycle of clk in the bench's
# workload run, on the RTL and on the routed netlist, and judges them against the enable of the pin. Every edge must
# come in a cycle whose enable is high or in reset, every such cycle outside reset must have its edge, and no edge may
# come in the idle window at the end of the run or outside reset with scan_en high. The bench's shift case holds the
# RTL to the scan rule as well. The idle window of the RTL run is written to idle_window.txt for the power figures.
MACRO_CLOCKS := $(CHECKS)/macro_clocks
MACRO_CLOCK_MONITOR := tests/macro_clock_monitor.sv
MACRO_CLOCK_NETLIST ?= $(BUILD)/$(FINAL_STAGE)/sme.v
macro_clock_design = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
MACRO_CLOCK_BENCH = $(MACRO_MODELS) $(call macro_clock_design,$(DESIGN_JSON),["bench"]["files"]) $(MACRO_CLOCK_MONITOR)

# $(call macro_clock_run,FOLDER,NAME,SIMULATION,TEST): one run of the bench into FOLDER/NAME, with the monitor's items,
# one item on the bench's own verdict, the table of edges and the idle window.
define macro_clock_run
	rm -rf $(1)/$(2)
	mkdir -p $(1)/$(2)
	status=0; \
	$(3) +test=$(4) +macro_clocks=macro_clocks.$(2) +macro_clocks_table=$(1)/$(2)/edges.tsv \
	  +macro_clocks_window=$(1)/$(2)/idle_window.txt > $(1)/$(2)/run.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)'$$'\t' $(1)/$(2)/run.log > $(1)/$(2)/run.items || true; \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $(1)/$(2)/run.log); \
	if grep -q '^BENCH PASS' $(1)/$(2)/run.log && [ $$status -eq 0 ]; then \
	  printf 'PASS\tmacro_clocks.$(2).bench\t%s\tbench PASS in test $(4)\n' "$$cycles"; \
	else \
	  printf 'FAIL\tmacro_clocks.$(2).bench\t%s\tno bench PASS in test $(4), status %s\n' "$$cycles" $$status; \
	fi >> $(1)/$(2)/run.items
endef

# $(call macro_clock_netlist_run,FOLDER,NETLIST): the workload run on a netlist, or a failed item where it is missing
macro_clock_netlist_run = $(if $(wildcard $(2)), \
  $(call macro_clock_run,$(1),netlist,$(call simulate_gates,sme_tb,$(2) $(MACRO_CLOCK_BENCH)),workload), \
  mkdir -p $(1)/netlist; printf 'FAIL\tmacro_clocks.netlist.run\t\tno netlist %s\n' $(2) > $(1)/netlist/run.items)

MACRO_CLOCK_RTL_SOURCES = $(SIM_CELLS)/asap7_R.v $(RTL_FILES) $(MACRO_CLOCK_BENCH)

define macro_clock_rtl_runs
	$(call macro_clock_run,$(MACRO_CLOCKS),rtl,$(call simulate,sme_tb,$(MACRO_CLOCK_RTL_SOURCES)),workload)
	$(call macro_clock_run,$(MACRO_CLOCKS),rtl_shift,$(call simulate,sme_tb,$(MACRO_CLOCK_RTL_SOURCES)),shift)
	rm -f $(MACRO_CLOCKS)/idle_window.txt
	if [ -f $(MACRO_CLOCKS)/rtl/idle_window.txt ]; then \
	  cp $(MACRO_CLOCKS)/rtl/idle_window.txt $(MACRO_CLOCKS)/idle_window.txt; cat $(MACRO_CLOCKS)/idle_window.txt; \
	fi
endef

.PHONY: macro-clocks macro-clocks-rtl macro-clocks-netlist macro-clocks-bad
macro-clocks-rtl: $(SIM_CELLS)/asap7_R.v
	$(macro_clock_rtl_runs)
	$(VERDICT) macro_clocks $(MACRO_CLOCKS)/rtl/run.items $(MACRO_CLOCKS)/rtl_shift/run.items

macro-clocks-netlist: $(SIM_CELL_MODELS)
	$(call macro_clock_netlist_run,$(MACRO_CLOCKS),$(MACRO_CLOCK_NETLIST))
	$(VERDICT) macro_clocks $(MACRO_CLOCKS)/netlist/run.items

# The netlist's idle window must be the RTL's, since the bench runs the same cycles on both.
macro-clocks: $(SIM_CELL_MODELS)
	$(macro_clock_rtl_runs)
	$(call macro_clock_netlist_run,$(MACRO_CLOCKS),$(MACRO_CLOCK_NETLIST))
	if cmp -s $(MACRO_CLOCKS)/rtl/idle_window.txt $(MACRO_CLOCKS)/netlist/idle_window.txt; then \
	  printf 'PASS\tmacro_clocks.window\t\tthe netlist run has the idle window of the RTL run\n'; \
	else \
	  printf 'FAIL\tmacro_clocks.window\t\tthe idle windows of the RTL and netlist runs differ or are missing\n'; \
	fi > $(MACRO_CLOCKS)/window.items
	for run in rtl rtl_shift netlist; do \
	  [ ! -f $(MACRO_CLOCKS)/$$run/edges.tsv ] || cat $(MACRO_CLOCKS)/$$run/edges.tsv; \
	done | awk 'NR == 1 || $$1 != "run"' > $(MACRO_CLOCKS)/edges.tsv
	column -t -s $$'\t' $(MACRO_CLOCKS)/edges.tsv
	$(VERDICT) macro_clocks $(addprefix $(MACRO_CLOCKS)/,rtl/run.items rtl_shift/run.items netlist/run.items window.items)

# BAD INPUTS
# The compact part clocks every macro in every cycle. Its routed netlist must fail the workload on the edges in
# unused cycles and in the idle window, and its RTL the shift case on the edges with scan_en high, while the bench
# passes. The low-power RTL with each macro gate taking scan_en as its test enable must fail the shift case too.
MACRO_CLOCK_BAD := $(CHECKS)/macro_clocks_bad
MACRO_CLOCK_BAD_NETLIST ?= $(LOW_POWER_REFERENCE)/$(FINAL_STAGE)/sme.v
MACRO_CLOCK_BAD_DESIGN ?= design_compact.json
MACRO_CLOCK_BAD_PATCH := tests/cases/macro_gate_test_enable.patch
MACRO_CLOCK_PATCHED_RTL = $(addprefix $(MACRO_CLOCK_BAD)/test_enable/rtl/,$(notdir $(RTL_FILES)))

# $(call macro_clock_expect,ITEMS FILE,STATUS,KEY)
macro_clock_expect = grep -q '^$(2)'$$'\t''macro_clocks.$(3)'$$'\t' $(1) || { echo "macro_clocks.$(3) is not $(2) in $(1)"; exit 1; }

macro-clocks-bad: $(SIM_CELL_MODELS)
	rm -rf $(MACRO_CLOCK_BAD)
	$(call macro_clock_netlist_run,$(MACRO_CLOCK_BAD)/compact,$(MACRO_CLOCK_BAD_NETLIST))
	$(call macro_clock_run,$(MACRO_CLOCK_BAD)/compact,rtl_shift,$(call simulate,sme_tb,$(SIM_CELLS)/asap7_R.v \
	  $(call macro_clock_design,$(MACRO_CLOCK_BAD_DESIGN),["files"]) $(MACRO_CLOCK_BENCH)),shift)
	mkdir -p $(MACRO_CLOCK_BAD)/test_enable/rtl
	cp $(RTL_FILES) $(MACRO_CLOCK_BAD)/test_enable/rtl
	patch -s -d $(MACRO_CLOCK_BAD)/test_enable -p1 --no-backup-if-mismatch < $(MACRO_CLOCK_BAD_PATCH)
	$(call macro_clock_run,$(MACRO_CLOCK_BAD)/test_enable,rtl_shift,$(call simulate,sme_tb,$(SIM_CELLS)/asap7_R.v \
	  $(MACRO_CLOCK_PATCHED_RTL) $(MACRO_CLOCK_BENCH)),shift)
	if $(VERDICT) macro_clocks $(MACRO_CLOCK_BAD)/compact/netlist/run.items; then \
	  echo "macro-clocks passed the compact part's netlist $(MACRO_CLOCK_BAD_NETLIST)"; exit 1; \
	fi
	$(foreach key,bench pins,$(call macro_clock_expect,$(MACRO_CLOCK_BAD)/compact/netlist/run.items,PASS,netlist.$(key));)
	$(foreach key,unused edges idle,$(call macro_clock_expect,$(MACRO_CLOCK_BAD)/compact/netlist/run.items,FAIL,netlist.$(key));)
	$(foreach case,compact test_enable,$(call macro_clock_expect,$(MACRO_CLOCK_BAD)/$(case)/rtl_shift/run.items,PASS,rtl_shift.bench);)
	$(foreach case,compact test_enable,$(call macro_clock_expect,$(MACRO_CLOCK_BAD)/$(case)/rtl_shift/run.items,FAIL,rtl_shift.scan);)
	column -t -s $$'\t' $(MACRO_CLOCK_BAD)/compact/netlist/edges.tsv
	echo "macro-clocks failed on the compact part and on macro gates opened by scan_en, as it must"

# SCAN SHIFT
# The part's scan shift counts the macro clock edges with the same monitor when its grade file sets
# SCAN_SHIFT_EXTRA = $(MACRO_CLOCK_SHIFT). The compact part's netlist must fail that count.
MACRO_CLOCK_SHIFT := $(MACRO_CLOCK_MONITOR) +macro_clocks=scan_shift.macro_clocks +macro_clocks_scan_only
MACRO_CLOCK_SHIFT_BAD := $(CHECKS)/scan_shift_macro_clocks_bad

.PHONY: scan-shift-macro-clocks-bad
scan-shift-macro-clocks-bad: $(SIM_CELL_MODELS)
	if $(MAKE) --no-print-directory scan-shift FINAL_NETLIST=$(LOW_POWER_REFERENCE)/checks/netlists/$(FINAL_STAGE).v \
	    SCAN_ORDER_DIR=$(LOW_POWER_REFERENCE)/cts SCAN_SHIFT_OUT=$(MACRO_CLOCK_SHIFT_BAD) \
	    SCAN_SHIFT_EXTRA='$(MACRO_CLOCK_SHIFT)'; then \
	  echo "scan-shift passed the compact part's netlist with its macro clocks counted"; exit 1; \
	fi
	grep -q '^FAIL'$$'\t''scan_shift.macro_clocks.scan'$$'\t' $(MACRO_CLOCK_SHIFT_BAD)/$(FINAL_STAGE).items \
	  || { echo "the compact part's netlist did not fail scan_shift.macro_clocks.scan"; exit 1; }
	grep -q '^PASS'$$'\t''scan_shift.macro_clocks.pins'$$'\t' $(MACRO_CLOCK_SHIFT_BAD)/$(FINAL_STAGE).items
	grep 'scan_shift.macro_clocks' $(MACRO_CLOCK_SHIFT_BAD)/$(FINAL_STAGE).items
	echo "scan-shift failed on the compact part's macro clock edges, as it must"

# ONE ROW READ AND WRITTEN AT ONE EDGE
# With the read and write clocks of a register file on two gates, the order of the two macro clock edges inside the
# macro is free, and the accumulator must take the write data from its bypass then. The bench's random and chain runs
# must contain such edges, so that their passes on the netlist with delays show it. The workload run reads no row
# outside reset and must fail the count.
SAME_ROW := $(CHECKS)/same_row
SAME_ROW_TESTS := random chains
SAME_ROW_SOURCES = $(MACRO_CLOCK_RTL_SOURCES) tests/same_row_monitor.sv

# $(call same_row_run,TEST)
define same_row_run
	status=0; \
	$(call simulate,sme_tb,$(SAME_ROW_SOURCES)) +test=$(1) > $(SAME_ROW)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)'$$'\t''same_row' $(SAME_ROW)/$(1).log > $(SAME_ROW)/$(1).items || true; \
	if grep -q '^BENCH PASS' $(SAME_ROW)/$(1).log && [ $$status -eq 0 ]; then \
	  printf 'PASS\tsame_row.%s.bench\t\tbench PASS\n' $(1); \
	else \
	  printf 'FAIL\tsame_row.%s.bench\t\tno bench PASS, status %s\n' $(1) $$status; \
	fi >> $(SAME_ROW)/$(1).items
endef

.PHONY: same-row same-row-bad
same-row: $(SIM_CELLS)/asap7_R.v
	rm -rf $(SAME_ROW)
	mkdir -p $(SAME_ROW)
	$(foreach test,$(SAME_ROW_TESTS),$(call same_row_run,$(test));)
	$(VERDICT) same_row $(foreach test,$(SAME_ROW_TESTS),$(SAME_ROW)/$(test).items)

same-row-bad: $(SIM_CELLS)/asap7_R.v
	rm -rf $(SAME_ROW)_bad
	mkdir -p $(SAME_ROW)_bad
	$(MAKE) --no-print-directory same-row SAME_ROW=$(SAME_ROW)_bad SAME_ROW_TESTS=workload > $(SAME_ROW)_bad/run.txt 2>&1 \
	  && { cat $(SAME_ROW)_bad/run.txt; echo "same-row passed the workload run"; exit 1; } || true
	grep -q '^FAIL'$$'\t''same_row.workload'$$'\t' $(SAME_ROW)_bad/workload.items
	grep -q '^PASS'$$'\t''same_row.workload.bench' $(SAME_ROW)_bad/workload.items
	cat $(SAME_ROW)_bad/workload.items
	echo "same-row failed on the workload run, which reads no row outside reset, as it must"
