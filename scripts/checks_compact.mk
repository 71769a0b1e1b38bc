# OWN CHECKS OF THE COMPACT PART
# The compact part's sign-off run and the slot's abstract lie in the top build folder, beside release 1.1's database
# in GRADE_REFERENCE, whose outline and pins are release 1.2's.
GRADE_TOP := $(patsubst %/,%,$(dir $(GRADE_REFERENCE)))
GRADE_SIGNOFF ?= $(GRADE_TOP)/signoff-compact

# FLOORPLAN
# The die is a setting of the compact part, so it is held to that size, and the utilization is reported at the
# floorplan, placement and routing.
FLOORPLAN_DIE := 103.68 155.52
FLOORPLAN_OUTLINE_STAGES = $(filter-out $(FLOORPLAN_STAGE),floorplan place route)

# The staging stack moves south by whole steps of eight rows to keep its M4 pins on their tracks, which leaves the
# upper bank 1.368 um below the core's top edge. A gap within the 2 um row halo leaves no row between the macro and
# the core edge, so such a gap counts as flush.
FLUSH_TOLERANCE := 2.0

# SPARE CELLS
# The 20 um grid keeps 35 clusters on the smaller core.
SPARE_CLUSTERS := 35

# HAND-OFF VIEWS
# The abstract has the compact part's own outline, and each pin keeps release 1.2's edge, order along that edge and
# layer, held to release 1.2's abstract.
VIEWS_CONFIG := signoff/sme_compact.toml
VIEWS_SIGNOFF ?= $(GRADE_SIGNOFF)/report.json
VIEWS_LEF_REFERENCE ?= $(GRADE_TOP)/views/sme.lef
VIEWS_LEF_HOLD := --size $(FLOORPLAN_DIE) --pins order
VIEWS_LEF_BAD_EDIT := tests/cases/views_lef_order_bad.sed
VIEWS_LEF_BAD_KEYS := size pins edges order layers

# HOLD
HOLD_ACTIVITY ?= $(GRADE_SIGNOFF)/activity/activity.tcl
GAP_SIGNOFF ?= $(GRADE_SIGNOFF)

# Sign-off's worst hold end at FF among the scan inputs of shift mode, read from the run in GAP_SIGNOFF. It is empty
# while that run is missing, and hold-gap then stops.
GAP_KNOWN_END = $(shell awk -F '\t' '$$1 == "slack" && $$2 == "min" && $$6 ~ /\/SI$$/ && (end == "" || $$5 + 0 < worst) \
  { worst = $$5 + 0; end = $$6 } END { print end }' $(GAP_SIGNOFF)/timing/shift/FF/sta.tsv 2> /dev/null)
