# OWN CHECKS OF THE 1.2 GHZ GRADE
# The grade's sign-off run and the slot's abstract lie in the top build folder, beside release 1.1's database in
# GRADE_REFERENCE, whose outline and pins are release 1.2's.
GRADE_TOP := $(patsubst %/,%,$(dir $(GRADE_REFERENCE)))
GRADE_SIGNOFF ?= $(GRADE_TOP)/signoff-1200

# FLOORPLAN
# The grade takes release 1.2's die, so the die is held to it and the utilization is reported at every stage.
FLOORPLAN_DIE := 112.86 169.29
FLOORPLAN_OUTLINE_STAGES := floorplan route

# HAND-OFF VIEWS
# The abstract must fill release 1.2's slot, so its outline and pins are held to release 1.2's abstract.
VIEWS_CONFIG := signoff/sme_1200.toml
VIEWS_SIGNOFF ?= $(GRADE_SIGNOFF)/report.json
VIEWS_LEF_REFERENCE ?= $(GRADE_TOP)/views/sme.lef

# HOLD
HOLD_ACTIVITY ?= $(GRADE_SIGNOFF)/activity/activity.tcl
GAP_SIGNOFF ?= $(GRADE_SIGNOFF)

# Sign-off's worst hold end at FF among the scan inputs of shift mode.
GAP_KNOWN_END := u_issue.row_weights[70]$$_DFF_P_/SI

# HANDSHAKE TAGS
# The request's tag is bounded to the grade's clk period.
TAG_REQUEST_LIMIT := 833.3
