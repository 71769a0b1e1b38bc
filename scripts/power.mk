# POWER BY GROUP
# Power of a layout stage at TT, in the bench's workload and in its idle window, by group and by unit. The bench
# runs the workload on the stage's netlist without delays and dumps every net of it, with the macro clock monitor
# bound in to count the edges at each macro clock pin. The idle window is the monitor's, the run's last stretch of
# cycles with disp_idle high and no instruction taken, and it must hold at least POWER_IDLE_CYCLES cycles with rst_n
# high and rf_rd_req and rf_wr_valid low. The workload figures cover the whole run, reset and idle window included.
# The macro power stated for IR analysis is added per macro as a group of its own. The routed stage reads the flow's
# extracted parasitics, and the placed stage (POWER_STAGE=place) has them estimated from its placement.
POWER_STAGE ?= $(FINAL_STAGE)
POWER_REPORT ?= $(CHECKS)/power$(if $(filter-out $(FINAL_STAGE),$(POWER_STAGE)),_$(POWER_STAGE))
POWER_DEF ?= $(BUILD)/$(POWER_STAGE)/sme.def
POWER_PARASITICS ?= $(if $(filter place,$(POWER_STAGE)),placement,$(BUILD)/$(POWER_STAGE)/sme.spef)
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
POWER_TEST := workload
POWER_RUNS := workload idle
POWER_IDLE_CYCLES := 16
POWER_STATED := fakeregfile_128x64=2.5 fakeram7_64x256=4.0
POWER_PART ?= $(subst _,-,$(or $(GRADE),1.067 GHz))
POWER_SIGNOFF ?= $(if $(GRADE_SIGNOFF),$(GRADE_SIGNOFF)/report.json)
POWER_RECORD := runs/signoff.csv
POWER_RECORD_NAME ?= $(basename $(notdir $(VIEWS_CONFIG)))
# A part whose macro clocks are gated must show no edge at a macro clock pin in the idle window, and its window is
# compared with the one that the macro clock check found on RTL. A part that replaces another is compared with that
# part's report of the same stage.
POWER_IDLE_STOPPED ?=
POWER_RTL_WINDOW ?= $(MACRO_CLOCKS)/idle_window.txt
POWER_REFERENCE ?= $(if $(LOW_POWER_REFERENCE),$(LOW_POWER_REFERENCE)/checks/$(notdir $(POWER_REPORT)))
# The clock tree's aim for the sink slew, in ps, given to every clock sink of a placed stage.
POWER_PLACED_CLOCK_SLEW := 60

# Limits, in percent: pins without activity and nets of the activity that the netlist lacks, the groups' sum against
# the timer's total, and the workload total against sign-off's power_mw.
POWER_UNANNOTATED := 0.1
POWER_TOLERANCE := 0.1
POWER_SIGNOFF_PERCENT := 5

POWER_NETLISTS = $(POWER_REPORT)/netlist
POWER_NETLIST = $(POWER_NETLISTS)/sme.v
POWER_ACTIVITY = $(POWER_REPORT)/activity
POWER_SETTINGS = $(foreach macro,$(POWER_STATED),--stated $(macro)) --tolerance $(POWER_TOLERANCE) \
  --signoff-percent $(POWER_SIGNOFF_PERCENT) --part '$(POWER_PART)' --stage $(POWER_STAGE) \
  --parasitics $(if $(filter placement,$(POWER_PARASITICS)),placement,extracted) \
  $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)) --record $(POWER_RECORD) --record-name '$(POWER_RECORD_NAME)' \
  $(if $(POWER_IDLE_STOPPED),--idle-stopped) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE))

# The kit's cell models are written again beside the reports, since this report writes only its own folders. The
# monitor's own items judge the rules of gated macro clocks, which the compact part fails, and are not read here.
POWER_SIM_CELLS := $(CHECKS)/power_sim_cells
POWER_CELL_MODELS := $(patsubst $(SIM_CELLS)/%,$(POWER_SIM_CELLS)/%,$(SIM_CELL_MODELS))
POWER_MONITOR = $(MACRO_CLOCK_MONITOR) +macro_clocks=power.macro_clocks \
  +macro_clocks_table=$(POWER_ACTIVITY)/macro_clocks.tsv +macro_clocks_window=$(POWER_ACTIVITY)/idle_window.txt

# $(call power_sessions,REPORT,ACTIVITY): the cells' groups and the ports' constraints in one session, then one
# session a run, side by side.
define power_sessions
	mkdir -p $(1)/cells; \
	DESIGN=$(POWER_DEF) SDC=$(SDC_FUNC) OUT=$(1)/cells HOLD_CELLS='$(HOLD_CELLS)' FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_RUN) scripts/power_cells.tcl > $(1)/cells/cells.log 2>&1 \
	  || { grep -h 'power_cells:\|Error' $(1)/cells/cells.log; exit 1; }; \
	grep -h '^power_cells:' $(1)/cells/cells.log; \
	pids=(); \
	for run in $(POWER_RUNS); do \
	  mkdir -p $(1)/$$run; \
	  DESIGN=$(POWER_DEF) PORTS_SDC=$(1)/cells/ports.sdc CELLS=$(1)/cells/cells.tsv CLOCK_NETS=$(1)/cells/clock_nets.txt \
	    PARASITICS=$(POWER_PARASITICS) PLACED_CLOCK_SLEW_PS=$(POWER_PLACED_CLOCK_SLEW) ACTIVITY=$(2)/$$run.tsv \
	    OUT=$(1)/$$run UNANNOTATED_PERCENT=$(POWER_UNANNOTATED) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_RUN) scripts/power_groups.tcl > $(1)/$$run/power.log 2>&1 & \
	  pids+=($$!); \
	done; \
	status=0; \
	for pid in $${pids[@]}; do wait $$pid || status=1; done; \
	for run in $(POWER_RUNS); do grep -h 'power_groups:\|Error' $(1)/$$run/power.log | sed "s/^/$$run: /"; done; \
	exit $$status
endef

.PHONY: power-groups power-groups-bad power-cell-models
power-cell-models:
	$(MAKE) --no-print-directory SIM_CELLS=$(POWER_SIM_CELLS) $(POWER_CELL_MODELS)

power-groups: SIM_CELL_MODELS = $(POWER_CELL_MODELS)
power-groups: power-cell-models
	rm -rf $(POWER_REPORT)
	mkdir -p $(POWER_ACTIVITY) $(POWER_NETLISTS)
	ls $(POWER_DEF) $(SDC_FUNC) $(POWER_BENCH) $(filter-out placement,$(POWER_PARASITICS)) > /dev/null
	DESIGN=$(POWER_DEF) NETLIST=$(POWER_NETLIST) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/def_to_verilog.tcl \
	  > $(POWER_NETLISTS)/netlist.log 2>&1 || { tail -3 $(POWER_NETLISTS)/netlist.log; exit 1; }
	status=0; \
	$(call simulate_gates,sme_tb,$(POWER_NETLIST) $(MACRO_MODELS) $(POWER_BENCH) scripts/power_dump.sv $(POWER_MONITOR)) \
	  +test=$(POWER_TEST) +power_vcd=$(POWER_ACTIVITY)/nets.vcd > $(POWER_ACTIVITY)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_ACTIVITY)/sim.log; then \
	  tail -5 $(POWER_ACTIVITY)/sim.log; \
	  echo "power-groups: the bench did not pass $(POWER_TEST) on $(POWER_NETLIST) (status $$status)"; exit 1; \
	fi
	python3 scripts/power_activity.py $(POWER_ACTIVITY)/nets.vcd --scope sme_tb.dut --out $(POWER_ACTIVITY) \
	  --min-idle-cycles $(POWER_IDLE_CYCLES) --monitor-window $(POWER_ACTIVITY)/idle_window.txt
	$(call power_sessions,$(POWER_REPORT),$(POWER_ACTIVITY))
	python3 scripts/power_groups.py $(POWER_REPORT) --runs $(POWER_RUNS) $(POWER_SETTINGS) \
	  --monitor-edges $(POWER_ACTIVITY)/macro_clocks.tsv $(if $(POWER_IDLE_STOPPED),--rtl-window $(POWER_RTL_WINDOW))
	rm -f $(POWER_ACTIVITY)/nets.vcd
	cat $(POWER_REPORT)/summary.txt

# A run that still writes the GRF at its last clk edge has no idle window, and the activity of another netlist
# leaves this one's pins without activity. Each must stop the report.
POWER_BAD = $(POWER_REPORT)_bad
power-groups-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/busy $(POWER_BAD)/other/activity
	ls $(POWER_DEF) $(SDC_FUNC) $(filter-out placement,$(POWER_PARASITICS)) > /dev/null
	if python3 scripts/power_activity.py tests/cases/power_busy_to_end.vcd --scope sme_tb.dut \
	    --out $(POWER_BAD)/busy --min-idle-cycles $(POWER_IDLE_CYCLES) > $(POWER_BAD)/busy.txt 2>&1; then \
	  echo "power-groups-bad: the activity of a run busy to its end passed"; exit 1; \
	fi
	grep 'no idle window' $(POWER_BAD)/busy.txt
	python3 scripts/power_activity.py tests/cases/power_other_netlist.vcd --scope sme_tb.dut \
	  --out $(POWER_BAD)/other/activity --min-idle-cycles $(POWER_IDLE_CYCLES)
	if ( $(call power_sessions,$(POWER_BAD)/other,$(POWER_BAD)/other/activity) ) > $(POWER_BAD)/other.txt 2>&1; then \
	  echo "power-groups-bad: the sessions passed another netlist's activity"; exit 1; \
	fi
	grep 'the activity does not fit the netlist' $(POWER_BAD)/other.txt
	echo "power-groups failed on a run without an idle window and on another netlist's activity, as it must"
