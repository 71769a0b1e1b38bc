# LOW-POWER PART
# What differs from the compact part when this Makefile builds the low-power part (make low-power-TARGET, which sets
# GRADE, its own BUILD folder, GRADE_REFERENCE and LOW_POWER_REFERENCE). The design description names the
# low-power copy of release 1.2's RTL, the patched copy with rtl/low_power.patch applied in a copy that make writes.
# Outline, macro places, pins, supply mesh and spare grid come about as in the compact part, from release 1.1's
# final DEF in GRADE_REFERENCE; the compact part's build folder in LOW_POWER_REFERENCE holds the layout and views
# that the low-power part must fit.

# The low-power part's sign-off run lies in the top build folder, and its abstract is held to the compact part's.
GRADE_SIGNOFF ?= $(GRADE_TOP)/signoff-low-power
VIEWS_LEF_REFERENCE ?= $(LOW_POWER_REFERENCE)/views/sme.lef

include flow/grade_compact.mk

DESIGN_JSON := design_low_power.json
FLOW_CONFIG := flow/config_low_power.mk
GRADE_FLOORPLAN_INPUTS += flow/config_compact.mk
GRADE_PLACE_INPUTS += flow/config_compact.mk
GRADE_CTS_INPUTS += flow/config_compact.mk flow/clock_tree_low_power.tcl
GRADE_ROUTE_INPUTS += flow/config_compact.mk
GRADE_FINAL_INPUTS += flow/config_compact.mk
GRADE_ECO_INPUTS += flow/config_compact.mk

# HAND-OFF
LAYOUT_PICTURE := doc/sme_low_power_layout.png
CONGESTION_PICTURE := doc/sme_low_power_congestion.png

# The abstract fills the compact part's slot: the same size, and every pin on the same layer and rectangle.
VIEWS_CONFIG := signoff/sme_low_power.toml
VIEWS_LEF_HOLD :=
VIEWS_LEF_BAD_EDIT := tests/cases/views_lef_moved.sed
VIEWS_LEF_BAD_KEYS := size pins shapes

# GATED MACRO CLOCKS
# The scan shift also counts the macro clock edges while scan_en is high, which must be none, and the power report
# allows no macro clock edge in the idle window.
SCAN_SHIFT_EXTRA = $(MACRO_CLOCK_SHIFT)
POWER_IDLE_STOPPED := 1

# The low-power part's own checks beyond the compact part's: the macro clock edges on RTL and on the final netlist,
# the rows read and written at one edge in the bench, and the final netlist proved equal to its RTL.
.PHONY: gated-clock-checks
gated-clock-checks:
	status=0; \
	$(MAKE) --no-print-directory macro-clocks || status=1; \
	$(MAKE) --no-print-directory same-row || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(FINAL_STAGE) || status=1; \
	exit $$status

# CLOCK AT THE BOUNDARY (REVISION B)
# The part is a drop-in for a top balanced to the compact part when clk at the reference register, in both parts'
# clock files, differs by at most 5 ps, early against early and late against late, at SS and at FF. The bad input is
# revision A's clock files, whose arrivals lay 18 to 37 ps later.
CLOCK_FILES_LIMIT := 5
.PHONY: check-clock-files check-clock-files-bad
check-clock-files:
	python3 scripts/clock_files.py $(BUILD)/views $(LOW_POWER_REFERENCE)/views --clock clk --limit $(CLOCK_FILES_LIMIT)

check-clock-files-bad:
	! python3 scripts/clock_files.py tests/cases/clock_files_revision_a $(LOW_POWER_REFERENCE)/views --clock clk \
	  --limit $(CLOCK_FILES_LIMIT) > $(CHECKS)/clock_files_bad.txt
	grep 'clock_files: FAIL' $(CHECKS)/clock_files_bad.txt

# TARGETS OF REVISION B
# The tree's depth, sign-off's mean clk arrival and the own script's skew against the compact part's, each input
# group's capture registers behind the reference register at FF against the compact part's, each macro clock pin
# against revision A's, and the hold-buffer budget (scripts/revision_b.py). It reads the reports of make tree-levels,
# clock-tree, sram-timing and hold-buffers of both parts and both parts' sign-off runs, so it runs after them.
# It failed on revision A's reports (record of run 39).
REVISION_B_SIGNOFF ?= $(GRADE_SIGNOFF)/report.json
REVISION_B_REFERENCE_SIGNOFF ?= $(GRADE_TOP)/signoff-compact/report.json
.PHONY: revision-b
revision-b:
	python3 scripts/revision_b.py --part $(CHECKS) --reference $(LOW_POWER_REFERENCE)/checks \
	  --signoff $(REVISION_B_SIGNOFF) --reference-signoff $(REVISION_B_REFERENCE_SIGNOFF) --items $(CHECKS)/revision_b.items
	python3 scripts/verdict.py --pending signoff/pending revision_b $(CHECKS)/revision_b.items
