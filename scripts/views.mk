VIEWS := $(BUILD)/views
VIEWS_CHECKS := $(BUILD)/checks/views
VIEWS_THREADS := 4
NLDM := $(PLATFORM_DIR)/lib/NLDM

.PHONY: check-views check-views-bad check-views-sdc check-views-sdc-bad check-views-lef check-views-lef-bad

# AGREEMENT OF THE VIEWS
# Ports that sign-off lists as unread, or that scan insertion adds and holds, have no arcs in the functional models.
VIEWS_CONFIG ?= signoff/sme.toml

check-views:
	mkdir -p $(VIEWS_CHECKS)
	python3 scripts/check_views.py --lef $(VIEWS)/sme.lef --slow $(VIEWS)/sme_ss.lib --fast $(VIEWS)/sme_ff.lib \
	  --netlist $(VIEWS)/sme.v --sdc $(VIEWS)/sme_func.sdc --insertion-slow $(VIEWS)/sme_ss_clocks.tsv \
	  --insertion-fast $(VIEWS)/sme_ff_clocks.tsv --config $(VIEWS_CONFIG) --items $(VIEWS_CHECKS)/agree.items \
	  | tee $(VIEWS_CHECKS)/agree.txt || true
	$(VERDICT) views $(VIEWS_CHECKS)/agree.items

# One abstract, two models and a netlist of a small block that disagree in ports, corners and a budget.
check-views-bad:
	mkdir -p $(VIEWS_CHECKS)/bad
	python3 scripts/check_views.py --lef tests/cases/views_bad.lef --slow tests/cases/views_bad_ss.lib \
	  --fast tests/cases/views_bad_ff.lib --netlist tests/cases/views_bad.v --sdc tests/cases/views_bad.sdc \
	  --insertion-slow tests/cases/views_bad_clocks.tsv --insertion-fast tests/cases/views_bad_clocks.tsv \
	  --items $(VIEWS_CHECKS)/bad/agree.items > $(VIEWS_CHECKS)/bad/agree.txt || true
	if $(VERDICT) views_bad $(VIEWS_CHECKS)/bad/agree.items; then \
	  echo "check-views passed the bad views of tests/cases"; exit 1; \
	fi
	echo "check-views failed on the bad views, as it must"

# OUTLINE AND PINS OF ANOTHER LAYOUT
# An abstract that must fill the slot of another layout keeps its size and every pin's layer and rectangle, held to
# the abstract in VIEWS_LEF_REFERENCE. A layout in an outline of its own sets VIEWS_LEF_HOLD to hold the size to its
# die and each pin only to the reference's edge, order along that edge and layer.
VIEWS_LEF_REFERENCE ?=
VIEWS_LEF_HOLD ?=

check-views-lef:
	mkdir -p $(VIEWS_CHECKS)
	python3 scripts/lef_outline.py $(VIEWS)/sme.lef --reference '$(VIEWS_LEF_REFERENCE)' $(VIEWS_LEF_HOLD) \
	  --items $(VIEWS_CHECKS)/lef.items | tee $(VIEWS_CHECKS)/lef.txt || true
	$(VERDICT) views_lef $(VIEWS_CHECKS)/lef.items

# The abstract grown by a row, with one pin left out, one moved and one on another layer. A layout that sets
# VIEWS_LEF_HOLD sets its own edit and the items that the edit must fail.
VIEWS_LEF_BAD_EDIT ?= tests/cases/views_lef_moved.sed
VIEWS_LEF_BAD_KEYS ?= size pins shapes

check-views-lef-bad:
	mkdir -p $(VIEWS_CHECKS)/bad
	sed -f $(VIEWS_LEF_BAD_EDIT) $(VIEWS)/sme.lef > $(VIEWS_CHECKS)/bad/sme.lef
	python3 scripts/lef_outline.py $(VIEWS_CHECKS)/bad/sme.lef --reference '$(VIEWS_LEF_REFERENCE)' $(VIEWS_LEF_HOLD) \
	  --items $(VIEWS_CHECKS)/bad/lef.items > $(VIEWS_CHECKS)/bad/lef.txt || true
	if $(VERDICT) views_lef_bad $(VIEWS_CHECKS)/bad/lef.items; then \
	  echo "check-views-lef passed the abstract edited by $(VIEWS_LEF_BAD_EDIT)"; exit 1; \
	fi
	for key in $(VIEWS_LEF_BAD_KEYS); do \
	  grep -q '^FAIL'$$'\t'"views_lef.$$key"$$'\t' $(VIEWS_CHECKS)/bad/lef.items \
	    || { echo "the edited abstract did not fail views_lef.$$key"; exit 1; }; \
	done
	echo "check-views-lef failed on the edited abstract, as it must"

# STANDALONE CONSTRAINTS
# Each written SDC is read in a fresh timer on the final netlist and the corner's parasitics, and its slack is held
# to sign-off's of the same mode and corner. The kit has one set of extraction rules, so the typical corner takes
# the slow corner's parasitics, as in sign-off.
VIEWS_SIGNOFF ?= $(BUILD)/signoff-full/report.json
VIEWS_SDC_DIR ?= $(VIEWS)
VIEWS_TIMING ?= $(VIEWS_CHECKS)/timing
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= SS TT FF

# The kit's clock gates pass no edge in the timer while their enable or test enable is held at 1, which leaves
# the gated registers of shift mode untimed. Sign-off drops that arc condition, and so does this copy.
$(VIEWS_CHECKS)/lib/%.lib: $(NLDM)/%.lib
	mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@

views_libraries = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_CHECKS)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(NLDM)/fakeram7_64x256.lib $(NLDM)/fakeregfile_128x64.lib

check-views-sdc: $(foreach corner,$(VIEWS_CORNERS),$(filter $(VIEWS_CHECKS)/lib/%,$(call views_libraries,$(corner))))
	mkdir -p $(VIEWS_TIMING)
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    case $$corner in FF) parasitics=ff ;; *) parasitics=ss ;; esac; \
	    LIBS="$(call views_libraries,$${corner})" NETLIST=$(VIEWS)/sme.v SPEF=$(VIEWS)/sme_$$parasitics.spef \
	      SDC=$(VIEWS_SDC_DIR)/sme_$$mode.sdc REPORT=$(VIEWS_TIMING)/$${mode}_$$corner.tsv \
	      sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_timing.tcl > $(VIEWS_TIMING)/$${mode}_$$corner.log 2>&1 \
	      || echo "timing of $$mode at $$corner stopped: $(VIEWS_TIMING)/$${mode}_$$corner.log"; \
	  done; \
	done
	python3 scripts/views_slack.py --signoff $(VIEWS_SIGNOFF) \
	  --sdc $(foreach mode,$(VIEWS_MODES),$(mode)=$(VIEWS_SDC_DIR)/sme_$(mode).sdc) \
	  --slacks $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)/$(corner)=$(VIEWS_TIMING)/$(mode)_$(corner).tsv)) \
	  --items $(VIEWS_TIMING)/slack.items || true
	$(VERDICT) views_sdc $(VIEWS_TIMING)/slack.items

# The written functional file, edited back to what the mode files once held: the helper sourced from its install
# path and scan_en held under sign-off alone.
check-views-sdc-bad:
	mkdir -p $(VIEWS_CHECKS)/bad
	sed -f tests/cases/views_sdc_branch.sed $(VIEWS)/sme_func.sdc > $(VIEWS_CHECKS)/bad/sme_func.sdc
	if $(MAKE) --no-print-directory check-views-sdc VIEWS_SDC_DIR=$(VIEWS_CHECKS)/bad VIEWS_TIMING=$(VIEWS_CHECKS)/bad \
	    VIEWS_MODES=func VIEWS_CORNERS=SS; then \
	  echo "check-views-sdc passed the bad constraints of tests/cases"; exit 1; \
	fi
	echo "check-views-sdc failed on the bad constraints, as it must"

# HANDSHAKE TAGS
# Both tag paths of the register handshake, on the hand-off netlist and parasitics at SS and FF with the written
# functional constraints, each held to its own bound (scripts/tag_paths.tcl): one clk period for the request's tag,
# 400 ps for the acknowledge's. The bad input is the written file without those two bounds, which leaves both paths
# under the hclk period alone.
TAG_REQUEST_LIMIT ?= 937.5
TAG_ACK_LIMIT ?= 400
TAG_PATHS ?= $(VIEWS_CHECKS)/tag_paths

.PHONY: check-tag-paths check-tag-paths-bad
check-tag-paths: $(foreach corner,SS FF,$(filter $(VIEWS_CHECKS)/lib/%,$(call views_libraries,$(corner))))
	mkdir -p $(TAG_PATHS)
	for corner in SS FF; do \
	  case $$corner in FF) parasitics=ff ;; *) parasitics=ss ;; esac; \
	  LIBS="$(call views_libraries,$${corner})" NETLIST=$(VIEWS)/sme.v SPEF=$(VIEWS)/sme_$$parasitics.spef \
	    SDC=$(VIEWS_SDC_DIR)/sme_func.sdc REPORT=$(TAG_PATHS)/$$corner.items CORNER=$$corner \
	    REQUEST_LIMIT=$(TAG_REQUEST_LIMIT) ACK_LIMIT=$(TAG_ACK_LIMIT) \
	    sta -no_splash -threads 1 -exit scripts/tag_paths.tcl > $(TAG_PATHS)/$$corner.log 2>&1 \
	    || echo "tag paths at $$corner stopped: $(TAG_PATHS)/$$corner.log"; \
	done
	$(VERDICT) tag_paths $(TAG_PATHS)/SS.items $(TAG_PATHS)/FF.items

check-tag-paths-bad:
	mkdir -p $(VIEWS_CHECKS)/tag_paths_bad
	sed -f tests/cases/tag_bounds_dropped.sed $(VIEWS)/sme_func.sdc > $(VIEWS_CHECKS)/tag_paths_bad/sme_func.sdc
	if $(MAKE) --no-print-directory check-tag-paths VIEWS_SDC_DIR=$(VIEWS_CHECKS)/tag_paths_bad \
	    TAG_PATHS=$(VIEWS_CHECKS)/tag_paths_bad > $(VIEWS_CHECKS)/tag_paths_bad/verdict.txt 2>&1; then \
	  echo "check-tag-paths passed the constraints without the tag bounds"; exit 1; \
	fi
	grep 'FAIL  tag_paths' $(VIEWS_CHECKS)/tag_paths_bad/verdict.txt
