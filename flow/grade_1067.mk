# 1.067 GHZ PART
# What differs from the 1.2 GHz grade when this Makefile builds the 1.067 GHz part again (make part-1067-TARGET,
# which sets GRADE, its own BUILD folder and GRADE_REFERENCE). The design description names release 1.2's RTL, the
# frozen RTL with eco/rtl.patch applied in the copy that make writes, and the part takes its outline, macro places
# and pins from release 1.1's final DEF in GRADE_REFERENCE, which are release 1.2's.
GRADE_SIGNOFF ?= $(patsubst %/,%,$(dir $(GRADE_REFERENCE)))/signoff-1067

include flow/grade_1200.mk

DESIGN_JSON := eco/design.json
FLOW_CONFIG := flow/config_1067.mk
SDC_FUNC := constraints/sme_func.sdc
SDC_SHIFT := constraints/sme_shift.sdc
SDC_PREFIX := constraints/sme
GRADE_FLOORPLAN_INPUTS += flow/config_1200.mk
GRADE_PLACE_INPUTS += flow/config_1200.mk
GRADE_CTS_INPUTS += flow/config_1200.mk
GRADE_ROUTE_INPUTS += flow/config_1200.mk
GRADE_FINAL_INPUTS += flow/config_1200.mk
GRADE_ECO_INPUTS += flow/config_1200.mk

# HAND-OFF
LAYOUT_PICTURE := doc/sme_layout.png

# HAND-OFF VIEWS
# The abstract must fill release 1.2's slot: outline and pins held to the abstract of release 1.1's database, whose
# outline and pins are release 1.2's.
VIEWS_CONFIG := signoff/sme_eco.toml

# HOLD
# Sign-off's worst hold end at FF among the scan inputs of shift mode, read from the run in GAP_SIGNOFF. It is empty
# while that run is missing, and hold-gap then stops.
GAP_KNOWN_END = $(shell awk -F '\t' '$$1 == "slack" && $$2 == "min" && $$6 ~ /\/SI$$/ && (end == "" || $$5 + 0 < worst) \
  { worst = $$5 + 0; end = $$6 } END { print end }' $(GAP_SIGNOFF)/timing/shift/FF/sta.tsv 2> /dev/null)

# HANDSHAKE TAGS
# The request's tag is bounded to this part's clk period, not the grade's.
TAG_REQUEST_LIMIT := 937.5
