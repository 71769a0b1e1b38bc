include scripts/checks.mk

CI_OUT := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?=
SIGNOFF_RUN = signoff run signoff/sme.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
# The function checks run on the design that the parts are built from: release 1.2's with the engine-idle mend.
# Release 1.1's RTL keeps the lag of disp_idle that the bench fails, a listed miss of signoff/sme.toml.
SIGNOFF_FUNCTION_RUN = signoff run signoff/sme_eco.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
CI_STEPS := ci-function ci-place ci-equiv ci-early ci-floorplan ci-final ci-scan ci-eco ci-1067-place ci-1067-equiv ci-1067-early ci-1067-placed ci-grade-place ci-grade-equiv \
  ci-grade-early ci-grade-placed ci-compact-place ci-compact-equiv ci-compact-early ci-compact-placed \
  ci-low-power-place ci-low-power-equiv ci-low-power-early ci-low-power-placed

.PHONY: ci $(CI_STEPS)

# FUNCTION
ci-function:
	$(MAKE) --no-print-directory eco-sources
	$(SIGNOFF_FUNCTION_RUN) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff-ci-function

# FLOW THROUGH GLOBAL PLACEMENT
ci-place:
	rm -f $(CI_OUT)/placed
	$(MAKE) --no-print-directory place
	touch $(CI_OUT)/placed
	$(MAKE) --no-print-directory check-placed PLACED_STAGE=place

# EQUIVALENCE OF THE PLACED NETLIST
ci-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=place

# EARLY SIGN-OFF ON THE PLACED DEF
ci-early:
	$(SIGNOFF_RUN) --early $(BUILD)/place/sme.def --out $(BUILD)/signoff-ci-early

# FLOORPLAN
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=place

# FLOW FROM PLACEMENT TO THE FINAL DATABASE
# Release 1.1's final database gives the parts their slot, so they start from its DEF.
ci-final:
	rm -f $(CI_OUT)/final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-sources
	touch $(CI_OUT)/final

# SCAN CHAINS ON THE FINAL NETLIST
ci-scan:
	$(MAKE) --no-print-directory scan-chains

# HANDSHAKE OF RELEASE 1.2 AND AFTER
# The handshake cases on the patched RTL and the random probe's four-phase rule.
ci-eco:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory eco-cases eco-four-phase

# 1.067 GHZ PART THROUGH GLOBAL PLACEMENT
ci-1067-place:
	rm -f $(CI_OUT)/part_1067_placed
	$(MAKE) --no-print-directory part-1067-place
	touch $(CI_OUT)/part_1067_placed

# EQUIVALENCE OF THE 1.067 GHZ PART'S PLACED NETLIST
ci-1067-equiv:
	$(MAKE) --no-print-directory part-1067-equiv EQUIV_STAGE=place

# EARLY SIGN-OFF ON THE 1.067 GHZ PART'S PLACED DEF
CI_1067_EARLY_OUT ?= $(GRADE_1067_BUILD)/signoff-ci-early

ci-1067-early:
	signoff run signoff/sme_eco.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --early $(GRADE_1067_BUILD)/place/sme.def --out $(CI_1067_EARLY_OUT)

# PLACED DESIGN OF THE 1.067 GHZ PART
ci-1067-placed:
	$(MAKE) --no-print-directory part-1067-check-placed PLACED_STAGE=place

# 1.2 GHZ GRADE THROUGH GLOBAL PLACEMENT
ci-grade-place:
	rm -f $(CI_OUT)/grade_placed
	$(MAKE) --no-print-directory grade-1200-place
	touch $(CI_OUT)/grade_placed

# EQUIVALENCE OF THE GRADE'S PLACED NETLIST
# The grade's design description names the patched copy, so the netlist is held to release 1.2's RTL and guided by
# the grade's own synthesis stages.
ci-grade-equiv:
	$(MAKE) --no-print-directory grade-1200-equiv EQUIV_STAGE=place

# EARLY SIGN-OFF ON THE GRADE'S PLACED DEF
CI_GRADE_EARLY_OUT ?= $(GRADE_1200_BUILD)/signoff-ci-early

ci-grade-early:
	signoff run signoff/sme_1200.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --early $(GRADE_1200_BUILD)/place/sme.def --out $(CI_GRADE_EARLY_OUT)

# PLACED DESIGN OF THE GRADE
ci-grade-placed:
	$(MAKE) --no-print-directory grade-1200-check-placed PLACED_STAGE=place

# COMPACT PART THROUGH GLOBAL PLACEMENT
ci-compact-place:
	rm -f $(CI_OUT)/compact_placed
	$(MAKE) --no-print-directory compact-place
	touch $(CI_OUT)/compact_placed

# EQUIVALENCE OF THE COMPACT PART'S PLACED NETLIST
ci-compact-equiv:
	$(MAKE) --no-print-directory compact-equiv EQUIV_STAGE=place

# EARLY SIGN-OFF ON THE COMPACT PART'S PLACED DEF
CI_COMPACT_EARLY_OUT ?= $(COMPACT_BUILD)/signoff-ci-early

ci-compact-early:
	signoff run signoff/sme_compact.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --early $(COMPACT_BUILD)/place/sme.def --out $(CI_COMPACT_EARLY_OUT)

# PLACED DESIGN OF THE COMPACT PART
ci-compact-placed:
	$(MAKE) --no-print-directory compact-check-placed PLACED_STAGE=place

# LOW-POWER PART THROUGH GLOBAL PLACEMENT
ci-low-power-place:
	rm -f $(CI_OUT)/low_power_placed
	$(MAKE) --no-print-directory low-power-place
	touch $(CI_OUT)/low_power_placed

# EQUIVALENCE OF THE LOW-POWER PART'S PLACED NETLIST
ci-low-power-equiv:
	$(MAKE) --no-print-directory low-power-equiv EQUIV_STAGE=place

# EARLY SIGN-OFF ON THE LOW-POWER PART'S PLACED DEF
CI_LOW_POWER_EARLY_OUT ?= $(LOW_POWER_BUILD)/signoff-ci-early

ci-low-power-early:
	signoff run signoff/sme_low_power.toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --early $(LOW_POWER_BUILD)/place/sme.def --out $(CI_LOW_POWER_EARLY_OUT)

# PLACED DESIGN OF THE LOW-POWER PART
ci-low-power-placed:
	$(MAKE) --no-print-directory low-power-check-placed PLACED_STAGE=place

# The function checks run beside the flow. Once the flow has placed release 1.1's design, the three checks of the
# placed design run beside each other and beside the rest of the flow, whatever its own checks found, and the scan
# check and the handshake cases run once its final database stands. The 1.067 GHz part and the 1.2 GHz grade, one
# after the other, and the compact part are then placed beside them, and the three checks of each run beside each
# other. The low-power part is placed once the compact part is, beside the compact part's checks. A step whose input
# was never made counts as failed.
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.result $(CI_OUT)/*.log $(CI_OUT)/summary
	@step() { \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 > $(CI_OUT)/$$1.log 2>&1; then result=passed; else result=failed; fi; \
	  echo "$$result $$(( $$(date +%s) - start )) s" > $(CI_OUT)/$$1.result; \
	}; \
	step ci-function & \
	step ci-place; \
	if [ -f $(CI_OUT)/placed ]; then \
	  step ci-equiv & step ci-early & step ci-floorplan & \
	  step ci-final; \
	  if [ -f $(CI_OUT)/final ]; then \
	    step ci-scan & step ci-eco & \
	    { \
	      step ci-1067-place; \
	      if [ -f $(CI_OUT)/part_1067_placed ]; then step ci-1067-equiv & step ci-1067-early & step ci-1067-placed & fi; \
	      step ci-grade-place; \
	      if [ -f $(CI_OUT)/grade_placed ]; then step ci-grade-equiv & step ci-grade-early & step ci-grade-placed; fi; \
	      wait; \
	    } & \
	    step ci-compact-place; \
	    if [ -f $(CI_OUT)/compact_placed ]; then step ci-compact-equiv & step ci-compact-early & step ci-compact-placed & fi; \
	    step ci-low-power-place; \
	    if [ -f $(CI_OUT)/low_power_placed ]; then \
	      step ci-low-power-equiv & step ci-low-power-early & step ci-low-power-placed; \
	    fi; \
	  fi; \
	fi; \
	wait; \
	passed=0; failed=0; \
	for name in $(CI_STEPS); do \
	  [ -f $(CI_OUT)/$$name.result ] || echo "failed 0 s (not run: its input is missing)" > $(CI_OUT)/$$name.result; \
	  echo "==== $$name: $$(cat $(CI_OUT)/$$name.result), log $(CI_OUT)/$$name.log"; \
	  [ -f $(CI_OUT)/$$name.log ] && tail -n 25 $(CI_OUT)/$$name.log; \
	  if grep -q '^passed' $(CI_OUT)/$$name.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_OUT)/summary; \
	[ $$failed -eq 0 ]
