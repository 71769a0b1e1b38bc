# REGISTER HANDSHAKE AT EVERY CLOCK RATIO
# Each case of the patched bench runs alone at each core period, with the handshake monitor bound on RTL. A run
# passes only with the bench's PASS, a monitor summary without faults where the monitor is bound, and an exit
# within its wall-clock limit.
ECO_CASES := ratio_fabric_reset ratio_fields ratio_core_reset ratio_both_resets ratio_back_to_back
ECO_CASE_PERIODS := 0.9375 2.5 7.5 10 25 100
ECO_CASE_JOBS := 4
ECO_CASES_OUT := $(CHECKS)/eco_cases
ECO_MONITOR := eco/handshake_monitor.sv

# PATCHED COPY AND PERIODS
# A grade's design description names its bench and RTL in the top level's patched copy, which make grade-1200-%
# brings up to date first.
eco_design = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))')

ifeq ($(GRADE),)
ECO_PATCHED = $(PATCHED)
ECO_PATCHED_RTL = $(PATCHED_RTL_FILES)
ECO_BENCH_FILES = $(ECO_PATCHED)/model/sme_model.sv $(ECO_PATCHED)/tb/sme_tb.sv
else
ECO_PATCHED := build/patched
ECO_PATCHED_RTL = $(RTL_FILES)
ECO_BENCH_FILES := $(call eco_design," ".join(design["bench"]["files"]))
# the grade's own clk period joins the six, unless it is one of them
ECO_GRADE_PERIOD := $(call eco_design,design["clocks"][0]["period_ns"])
ECO_CASE_PERIODS += $(filter-out $(ECO_CASE_PERIODS),$(ECO_GRADE_PERIOD))
endif

ECO_CASE_BENCH = $(MACRO_MODELS) $(ECO_BENCH_FILES)
ECO_CASE_RUNS := $(foreach case,$(ECO_CASES),$(addprefix $(case)-,$(ECO_CASE_PERIODS)))

# Wall-clock limits in seconds, four times the longest run of each case on the final netlist with four runs side by
# side, and never below 60 s, so that a loaded machine does not end a short run.
ECO_CASE_SECONDS_ratio_fabric_reset := 330
ECO_CASE_SECONDS_ratio_fields := 230
ECO_CASE_SECONDS_ratio_core_reset := 60
ECO_CASE_SECONDS_ratio_both_resets := 90
ECO_CASE_SECONDS_ratio_back_to_back := 60

# A grade's netlist runs longer, so its limits follow the same rule from its own runs.
ifneq ($(GRADE),)
ECO_CASE_SECONDS_ratio_fabric_reset := 430
ECO_CASE_SECONDS_ratio_fields := 320
ECO_CASE_SECONDS_ratio_core_reset := 90
ECO_CASE_SECONDS_ratio_both_resets := 150
endif

# Case and period of a run, from its file name (CASE-PERIOD.items).
eco_case_name = $(firstword $(subst -, ,$*))
eco_case_period = $(lastword $(subst -, ,$*))

# $(call eco_case,SIMULATION,KEY,EXPECT,MONITOR): runs the simulation into the log beside $@ and writes one item to
# $@. EXPECT is pass, or fail for a run that must be seen to fail. MONITOR is monitor where the monitor is bound. A
# crash, a missing start or verdict, or a missing monitor summary is never taken as either outcome.
define eco_case
	mkdir -p $(@D)
	rm -f $@ $(@:.items=.log)
	log=$(@:.items=.log); \
	limit=$(ECO_CASE_SECONDS_$(eco_case_name)); \
	start=$$(date +%s%N); \
	status=0; \
	timeout $$limit $(1) +test=$(eco_case_name) +period_ns=$(eco_case_period) > $$log 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	bench=$$(grep -m1 '^BENCH FAIL' $$log | tr '\t' ' ' || true); \
	summary=$$(grep -m1 '^HANDSHAKE MONITOR' $$log || true); \
	faults=$$(echo "$$summary" | sed -n 's/.*, \([0-9]*\) faults at .*/\1/p'); \
	first=$$(grep -m1 -o 'HANDSHAKE FAIL at .*' $$log | tr '\t' ' ' || true); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	monitor=$$([ -n "$$faults" ] && echo "monitor $$faults faults" || echo "monitor not bound"); \
	if [ $$status -eq 124 ]; then \
	  outcome=failed; reason="no result after $$limit s"; \
	elif [ $$status -gt 128 ]; then \
	  outcome=broken; reason="the simulation crashed with status $$status"; \
	elif [ -n "$$bench" ] || [ "$${faults:-0}" != 0 ]; then \
	  outcome=failed; reason="$${bench:-bench PASS}; $$monitor$${first:+, first $$first}"; \
	elif ! grep -q '^test $(eco_case_name), ' $$log; then \
	  outcome=broken; reason="the run did not start, status $$status"; \
	elif [ -n "$(4)" ] && [ -z "$$faults" ]; then \
	  outcome=broken; reason="no monitor summary, status $$status"; \
	elif ! grep -q '^BENCH PASS' $$log || [ $$status -ne 0 ]; then \
	  outcome=broken; reason="no bench verdict, status $$status"; \
	else \
	  outcome=passed; reason="bench PASS in $$cycles cycles; $$monitor"; \
	fi; \
	case $(3)-$$outcome in \
	  pass-passed) item=PASS ;; \
	  fail-failed) item=PASS; reason="fails, as it must: $$reason" ;; \
	  fail-passed) item=FAIL; reason="passes, though it must fail: $$reason" ;; \
	  *) item=FAIL ;; \
	esac; \
	printf '%s\t%s\t%s\t%s\n' $$item $(2).$(eco_case_name).$(eco_case_period) "$$seconds s" "$$reason" > $@
endef

.PHONY: eco-cases eco-case-fields eco-cases-frozen eco-cases-netlist

# PATCHED RTL
ECO_PATCHED_OUT := $(ECO_CASES_OUT)/patched
ECO_PATCHED_SOURCES = $(SIM_CELLS)/asap7_R.v $(ECO_PATCHED_RTL) $(ECO_CASE_BENCH) $(ECO_MONITOR)

$(ECO_PATCHED_OUT)/%.items: FORCE $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	$(call eco_case,$(call simulate,sme_tb,$(ECO_PATCHED_SOURCES)),eco_cases,pass,monitor)

eco-cases: $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	rm -rf $(ECO_PATCHED_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_CASE_RUNS:%=$(ECO_PATCHED_OUT)/%.items)
	$(VERDICT) eco_cases $(ECO_CASE_RUNS:%=$(ECO_PATCHED_OUT)/%.items)

eco-case-fields: $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	rm -f $(ECO_PATCHED_OUT)/ratio_fields-10.items
	$(MAKE) --no-print-directory $(ECO_PATCHED_OUT)/ratio_fields-10.items
	$(VERDICT) eco_cases $(ECO_PATCHED_OUT)/ratio_fields-10.items

# FROZEN RTL
# Release 1.1's RTL under the patched bench, whose copy expects ID version 0. Cases 1 and 2 must fail there at the
# slow clocks. Cases 3 to 5 must pass without the monitor, whose rule release 1.1's slave breaks on every access.
# The bench also holds disp_idle to the engine's state at once, which release 1.1's RTL misses by an edge, so the
# copy run here is release 1.1's RTL with the engine-idle mend alone (eco/idle.patch), and its slave is release
# 1.1's.
ECO_FROZEN_RTL := $(ECO_CASES_OUT)/frozen_rtl
ECO_FROZEN_RTL_FILES = $(addprefix $(ECO_FROZEN_RTL)/,$(RTL_FILES))
ECO_FROZEN_ID_VERSION := 0
ECO_FROZEN_OUT := $(ECO_CASES_OUT)/frozen
ECO_FROZEN_FAILING := ratio_fabric_reset ratio_fields
ECO_FROZEN_RUNS := $(foreach case,$(ECO_FROZEN_FAILING),$(addprefix $(case)-,10 25 100)) \
  $(foreach case,$(filter-out $(ECO_FROZEN_FAILING),$(ECO_CASES)),$(addprefix $(case)-,$(ECO_CASE_PERIODS)))
eco_frozen_monitor = $(if $(filter $(ECO_FROZEN_FAILING),$(eco_case_name)),$(ECO_MONITOR))
eco_frozen_expect = $(if $(eco_frozen_monitor),fail,pass)
eco_frozen_bound = $(if $(eco_frozen_monitor),monitor)
ECO_FROZEN_SOURCES = $(SIM_CELLS)/asap7_R.v $(ECO_FROZEN_RTL_FILES) $(MACRO_MODELS) $(ECO_PATCHED)/model/sme_model.sv \
  $(ECO_FROZEN_OUT)/sme_tb.sv

$(ECO_FROZEN_RTL)/sources.done: $(ECO_PATCHED)/sources.done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)
	patch -d $(@D) -p1 --no-backup-if-mismatch < $(ECO_IDLE_PATCH)
	touch $@

$(ECO_FROZEN_OUT)/sme_tb.sv: $(ECO_PATCHED)/sources.done $(ECO_FROZEN_RTL)/sources.done
	mkdir -p $(@D)
	sed "s/\(ID_VERSION *= *\)4'h[0-9a-f];/\14'h$(ECO_FROZEN_ID_VERSION);/" $(ECO_PATCHED)/tb/sme_tb.sv > $@
	grep -q "ID_VERSION *= *4'h$(ECO_FROZEN_ID_VERSION);" $@

$(ECO_FROZEN_OUT)/%.items: FORCE $(ECO_FROZEN_OUT)/sme_tb.sv $(SIM_CELLS)/asap7_R.v
	$(call eco_case,$(call simulate,sme_tb,$(ECO_FROZEN_SOURCES) $(eco_frozen_monitor)),eco_cases_frozen,$(eco_frozen_expect),$(eco_frozen_bound))

eco-cases-frozen: $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	rm -rf $(ECO_FROZEN_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_FROZEN_RUNS:%=$(ECO_FROZEN_OUT)/%.items)
	$(VERDICT) eco_cases_frozen $(ECO_FROZEN_RUNS:%=$(ECO_FROZEN_OUT)/%.items)

# FINAL NETLIST
# The netlist of the database that is handed off, on the kit's cell models, without the monitor, which binds RTL
# names.
ECO_CASES_NETLIST := $(CHECKS)/netlists/$(HANDOFF_STAGE).v
ECO_NETLIST_NAME := $(basename $(notdir $(ECO_CASES_NETLIST)))
ECO_NETLIST_OUT := $(ECO_CASES_OUT)/netlist_$(ECO_NETLIST_NAME)

$(ECO_NETLIST_OUT)/%.items: FORCE $(ECO_CASES_NETLIST) $(ECO_PATCHED)/sources.done $(SIM_CELL_MODELS)
	$(call eco_case,$(call simulate_gates,sme_tb,$(ECO_CASES_NETLIST) $(ECO_CASE_BENCH)),eco_cases_netlist,pass)

eco-cases-netlist: $(ECO_CASES_NETLIST) $(ECO_PATCHED)/sources.done $(SIM_CELL_MODELS)
	rm -rf $(ECO_NETLIST_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_CASE_RUNS:%=$(ECO_NETLIST_OUT)/%.items)
	$(VERDICT) eco_cases_netlist $(ECO_CASE_RUNS:%=$(ECO_NETLIST_OUT)/%.items)

# TRACE FOR THE RUN RECORD
# Case 1 at a 10 ns clk (ECO_TRACE_PERIOD) on release 1.1's RTL, with the handshake printed for 48 hclk cycles after each fabric reset.
# The last printed reset before the bench gives up is the one that hung the slave.
ECO_TRACE_PERIOD ?= 10
.PHONY: eco-trace
eco-trace: $(ECO_FROZEN_OUT)/sme_tb.sv $(SIM_CELLS)/asap7_R.v
	$(call simulate,sme_tb,$(ECO_FROZEN_SOURCES) eco/handshake_trace.sv) +test=ratio_fabric_reset +period_ns=$(ECO_TRACE_PERIOD) \
	  > $(ECO_CASES_OUT)/trace.log 2>&1 || true
	grep -q '^BENCH FAIL' $(ECO_CASES_OUT)/trace.log
	awk '/^TRACE ---- fabric reset/ { block = "" } /^TRACE/ { block = block $$0 "\n" } /^BENCH FAIL/ { printf "%s%s\n", block, $$0; exit }' \
	  $(ECO_CASES_OUT)/trace.log > $(ECO_CASES_OUT)/trace.txt
	cat $(ECO_CASES_OUT)/trace.txt

# RANDOM PROBE
# eco/handshake_random.sv on the patched RTL: transfers back to back under random core and fabric resets, eight
# seeds at each core period. eco-four-phase judges hangs, the data of ID and FSTAT reads, and the four-phase rule
# (a request rises only once the synchronized acknowledge is low); it is the test of release 1.1's planted early
# request. eco-random-monitor runs the same draws with the white-box monitor bound, whose load rule is stricter.
ECO_RANDOM_SEEDS := 1 2 3 4 5 6 7 8
ECO_RANDOM_SECONDS := 120
ECO_RANDOM_RUNS := $(foreach period,$(ECO_CASE_PERIODS),$(addprefix $(period)-,$(ECO_RANDOM_SEEDS)))
ECO_RANDOM_OUT := $(ECO_CASES_OUT)/random
ECO_RANDOM_MONITOR_OUT := $(ECO_CASES_OUT)/random_monitor
ECO_RANDOM_SOURCES = $(SIM_CELLS)/asap7_R.v $(ECO_PATCHED_RTL) $(MACRO_MODELS) eco/handshake_random.sv

# $(call eco_random,KEY,EXTRA SOURCES,BOUND): one draw into the log beside $@ and one item in $@. A run passes only
# with RANDOM PASS, exit 0 and, where a checker is bound (BOUND not empty), its summary without faults. A crash, a
# time-out or a run without a verdict fails. A rule that runs another design or binds another checker sets
# the simulation, the checker's name and the label of its summary for its items.
ECO_RANDOM_SIMULATION = $(call simulate,handshake_random,$(ECO_RANDOM_SOURCES))
ECO_RANDOM_CHECKER := monitor
ECO_RANDOM_SUMMARY := HANDSHAKE MONITOR

define eco_random
	mkdir -p $(@D)
	rm -f $@ $(@:.items=.log)
	log=$(@:.items=.log); \
	period=$(firstword $(subst -, ,$*)); seed=$(lastword $(subst -, ,$*)); \
	status=0; \
	timeout $(ECO_RANDOM_SECONDS) $(ECO_RANDOM_SIMULATION) $(2) +seed=$$seed \
	  +period_ns=$$period > $$log 2>&1 || status=$$?; \
	counts=$$(sed -n 's/^random: //p' $$log); \
	faults=$$(sed -n 's/^$(ECO_RANDOM_SUMMARY).*, \([0-9]*\) faults at .*/\1/p' $$log); \
	first=$$(grep -m1 -o 'HANDSHAKE FAIL at .*' $$log | tr '\t' ' ' || true); \
	if [ $$status -eq 124 ]; then \
	  item=FAIL; reason="no result after $(ECO_RANDOM_SECONDS) s"; \
	elif grep -q '^RANDOM FAIL' $$log; then \
	  item=FAIL; reason="$$(sed -n 's/^RANDOM FAIL: //p' $$log); $$counts"; \
	elif ! grep -q '^RANDOM PASS' $$log; then \
	  item=FAIL; reason="no verdict, status $$status"; \
	elif [ -n "$(3)" ] && [ -z "$$faults" ]; then \
	  item=FAIL; reason="no $(ECO_RANDOM_CHECKER) summary, status $$status"; \
	elif [ -n "$(3)" ] && [ "$$faults" != 0 ]; then \
	  item=FAIL; reason="$(ECO_RANDOM_CHECKER) $$faults faults, first $$first; $$counts"; \
	elif [ $$status -ne 0 ]; then \
	  item=FAIL; reason="RANDOM PASS but status $$status"; \
	else \
	  item=PASS; reason="$$counts"; \
	fi; \
	printf '%s\t%s\t%s\t%s\n' $$item $(1).$$period.seed$$seed "" "$$reason" > $@
endef

.PHONY: eco-four-phase eco-random-monitor

$(ECO_RANDOM_OUT)/%.items: FORCE $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	$(call eco_random,eco_four_phase,,)

$(ECO_RANDOM_MONITOR_OUT)/%.items: FORCE $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	$(call eco_random,eco_random_monitor,$(ECO_MONITOR),monitor)

eco-four-phase: $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	rm -rf $(ECO_RANDOM_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_OUT)/%.items)
	$(VERDICT) eco_four_phase $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_OUT)/%.items)

eco-random-monitor: $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	rm -rf $(ECO_RANDOM_MONITOR_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_MONITOR_OUT)/%.items)
	$(VERDICT) eco_random_monitor $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_MONITOR_OUT)/%.items)

# $(call eco_random_total,FOLDER,KEY,PATTERN,WHAT): an item in FOLDER/total.items that passes when the draws' logs
# count at least one of WHAT in all, PATTERN being a sed expression that prints each log's count. A check that never
# met its case has decided nothing.
define eco_random_total
	total=$$(cat $(1)/*.log | sed -n '$(3)' | awk '{ sum += $$1 } END { print sum + 0 }'); \
	if [ "$$total" -gt 0 ]; then item=PASS; else item=FAIL; fi; \
	printf '%s\t%s\t%s\t%s\n' $$item $(2).total "$$total" "$(4) in all draws" > $(1)/total.items
endef

# STALE LOADS
# After a core reset the slave can load the next access while the core's request synchronizer still holds the old
# request, which the monitor's load rule forbids. eco/handshake_stale_load.sv decides whether such a load can change
# what the core performs: at each one the core's ready must be low, and after any load the core must perform nothing
# at the two clk edges whose request was sampled at or before it. The same draws as the probe's, on the patched RTL.
ECO_STALE_LOAD := eco/handshake_stale_load.sv
ECO_STALE_OUT := $(ECO_CASES_OUT)/stale_load
ECO_STALE_COUNT := s/^STALE LOAD CHECK.* \([0-9]*\) stale.*/\1/p
ECO_REQUEST_COUNT := s/^random:.* \([0-9]*\) requests.*/\1/p

.PHONY: eco-stale-load eco-stale-load-bad

$(ECO_CASES_OUT)/stale_load%: ECO_RANDOM_CHECKER := stale-load check
$(ECO_CASES_OUT)/stale_load%: ECO_RANDOM_SUMMARY := STALE LOAD CHECK

$(ECO_STALE_OUT)/%.items: FORCE $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	$(call eco_random,eco_stale_load,$(ECO_STALE_LOAD),check)

eco-stale-load: $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	rm -rf $(ECO_STALE_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_RANDOM_RUNS:%=$(ECO_STALE_OUT)/%.items)
	$(call eco_random_total,$(ECO_STALE_OUT),eco_stale_load,$(ECO_STALE_COUNT),loads under a stale request)
	$(VERDICT) eco_stale_load $(ECO_RANDOM_RUNS:%=$(ECO_STALE_OUT)/%.items) $(ECO_STALE_OUT)/total.items

# The check must fail on a core that takes requests at once after its reset. The mutant shows only at the two
# fastest clocks, so the bad run draws those alone.
ECO_STALE_BAD := $(ECO_CASES_OUT)/stale_load_bad
ECO_STALE_BAD_PATCH := tests/cases/eco_mutant_ready_early.patch
ECO_STALE_BAD_RTL = $(patsubst $(ECO_PATCHED)/%,$(ECO_STALE_BAD)/src/%,$(ECO_PATCHED_RTL))
ECO_STALE_BAD_RUNS := $(foreach period,0.9375 2.5,$(addprefix $(period)-,$(ECO_RANDOM_SEEDS)))

$(ECO_STALE_BAD)/%.items: ECO_RANDOM_SIMULATION = $(call simulate,handshake_random,$(SIM_CELLS)/asap7_R.v \
  $(ECO_STALE_BAD_RTL) $(MACRO_MODELS) eco/handshake_random.sv)
$(ECO_STALE_BAD)/%.items: FORCE $(SIM_CELLS)/asap7_R.v
	$(call eco_random,eco_stale_load_bad,$(ECO_STALE_LOAD),check)

eco-stale-load-bad: $(ECO_PATCHED)/sources.done $(SIM_CELLS)/asap7_R.v
	rm -rf $(ECO_STALE_BAD)
	mkdir -p $(ECO_STALE_BAD)/src
	cd $(ECO_PATCHED) && cp --parents $(patsubst $(ECO_PATCHED)/%,%,$(ECO_PATCHED_RTL)) $(CURDIR)/$(ECO_STALE_BAD)/src
	patch -d $(ECO_STALE_BAD)/src -p1 --no-backup-if-mismatch < $(ECO_STALE_BAD_PATCH)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_STALE_BAD_RUNS:%=$(ECO_STALE_BAD)/%.items)
	if $(VERDICT) eco_stale_load_bad $(ECO_STALE_BAD_RUNS:%=$(ECO_STALE_BAD)/%.items); then \
	  echo "the stale-load check passes on $(ECO_STALE_BAD_PATCH)"; exit 1; \
	fi
	grep -q -E '^FAIL.*(stale load with core_ready 1|perform 1 at clk edge)' $(ECO_STALE_BAD)/*.items

# RANDOM PROBE ON THE NETLIST
# The same draws on the netlist of the handed-off database. The probe, the monitor and the stale-load check read RTL
# names, which binds filled from the netlist by eco/netlist_names.py give them: a register's value is its inverted
# QN, and the load and the perform are the enables of the held fields' and the answer's clock gates.
ECO_NAMES_OUT := $(ECO_CASES_OUT)/names_$(ECO_NETLIST_NAME)
ECO_NETLIST_RANDOM_SOURCES = $(ECO_CASES_NETLIST) $(MACRO_MODELS) eco/handshake_random.sv \
  $(ECO_NAMES_OUT)/handshake_netlist_slave.sv
ECO_NETLIST_MONITOR = $(ECO_NAMES_OUT)/handshake_monitor_module.sv $(ECO_NAMES_OUT)/handshake_netlist_monitor.sv
ECO_NETLIST_STALE_LOAD = $(ECO_NAMES_OUT)/handshake_stale_load_module.sv \
  $(ECO_NAMES_OUT)/handshake_netlist_stale_load.sv
ECO_RANDOM_NETLIST_OUT := $(ECO_RANDOM_OUT)_netlist_$(ECO_NETLIST_NAME)
ECO_RANDOM_MONITOR_NETLIST_OUT := $(ECO_RANDOM_MONITOR_OUT)_netlist_$(ECO_NETLIST_NAME)
ECO_STALE_NETLIST_OUT := $(ECO_STALE_OUT)_netlist_$(ECO_NETLIST_NAME)

$(ECO_NAMES_OUT)/handshake_netlist_%.sv: eco/handshake_netlist_%.sv eco/netlist_names.py $(ECO_CASES_NETLIST)
	mkdir -p $(@D)
	python3 eco/netlist_names.py $(ECO_CASES_NETLIST) $< > $@

# the monitor and the check without their binds into RTL
$(ECO_NAMES_OUT)/%_module.sv: eco/%.sv
	mkdir -p $(@D)
	sed '/^bind sme/,$$d' $< > $@

# A bind that names a register which the netlist lacks must not be written.
.PHONY: eco-netlist-names-bad
eco-netlist-names-bad: $(ECO_CASES_NETLIST)
	mkdir -p $(ECO_NAMES_OUT)
	if python3 eco/netlist_names.py $(ECO_CASES_NETLIST) tests/cases/netlist_names_missing.sv > /dev/null \
	  2> $(ECO_NAMES_OUT)/missing.log; then \
	  echo "netlist_names.py filled a register that $(ECO_CASES_NETLIST) lacks"; exit 1; \
	fi
	grep 'u_ahb.reg_request: 0 instances' $(ECO_NAMES_OUT)/missing.log

.PHONY: eco-four-phase-netlist eco-random-monitor-netlist eco-stale-load-netlist eco-handshake

$(ECO_RANDOM_NETLIST_OUT)/%.items $(ECO_RANDOM_MONITOR_NETLIST_OUT)/%.items $(ECO_STALE_NETLIST_OUT)/%.items: \
  ECO_RANDOM_SIMULATION = $(call simulate_gates,handshake_random,$(ECO_NETLIST_RANDOM_SOURCES))

$(ECO_RANDOM_NETLIST_OUT)/%.items: FORCE $(ECO_NETLIST_RANDOM_SOURCES) $(SIM_CELL_MODELS)
	$(call eco_random,eco_four_phase_netlist,,)

$(ECO_RANDOM_MONITOR_NETLIST_OUT)/%.items: FORCE $(ECO_NETLIST_RANDOM_SOURCES) $(ECO_NETLIST_MONITOR) $(SIM_CELL_MODELS)
	$(call eco_random,eco_random_monitor_netlist,$(ECO_NETLIST_MONITOR),monitor)

$(ECO_STALE_NETLIST_OUT)/%.items: FORCE $(ECO_NETLIST_RANDOM_SOURCES) $(ECO_NETLIST_STALE_LOAD) $(SIM_CELL_MODELS)
	$(call eco_random,eco_stale_load_netlist,$(ECO_NETLIST_STALE_LOAD),check)

eco-four-phase-netlist: $(ECO_NETLIST_RANDOM_SOURCES) $(SIM_CELL_MODELS)
	rm -rf $(ECO_RANDOM_NETLIST_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_NETLIST_OUT)/%.items)
	$(call eco_random_total,$(ECO_RANDOM_NETLIST_OUT),eco_four_phase_netlist,$(ECO_REQUEST_COUNT),requests)
	$(VERDICT) eco_four_phase_netlist $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_NETLIST_OUT)/%.items) \
	  $(ECO_RANDOM_NETLIST_OUT)/total.items

eco-random-monitor-netlist: $(ECO_NETLIST_RANDOM_SOURCES) $(ECO_NETLIST_MONITOR) $(SIM_CELL_MODELS)
	rm -rf $(ECO_RANDOM_MONITOR_NETLIST_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_MONITOR_NETLIST_OUT)/%.items)
	$(VERDICT) eco_random_monitor_netlist $(ECO_RANDOM_RUNS:%=$(ECO_RANDOM_MONITOR_NETLIST_OUT)/%.items)

eco-stale-load-netlist: $(ECO_NETLIST_RANDOM_SOURCES) $(ECO_NETLIST_STALE_LOAD) $(SIM_CELL_MODELS)
	rm -rf $(ECO_STALE_NETLIST_OUT)
	$(MAKE) --no-print-directory -j $(ECO_CASE_JOBS) $(ECO_RANDOM_RUNS:%=$(ECO_STALE_NETLIST_OUT)/%.items)
	$(call eco_random_total,$(ECO_STALE_NETLIST_OUT),eco_stale_load_netlist,$(ECO_STALE_COUNT),loads under a stale request)
	$(VERDICT) eco_stale_load_netlist $(ECO_RANDOM_RUNS:%=$(ECO_STALE_NETLIST_OUT)/%.items) \
	  $(ECO_STALE_NETLIST_OUT)/total.items

# HANDSHAKE CHECKS OF A GRADE
# The cases, the four-phase rule and the stale-load check on the netlist, and the stale-load check on RTL at the
# grade's periods. The monitor's probe is left out: its load rule fails on every stale load, which the stale-load
# check judges instead. Each check runs whatever the others find.
ECO_HANDSHAKE_CHECKS := eco-cases-netlist eco-four-phase-netlist eco-stale-load eco-stale-load-netlist

eco-handshake:
	status=0; \
	for check in $(ECO_HANDSHAKE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
