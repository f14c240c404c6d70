# ----------------------------------------------------------------------------
# eco5.mk : release 2.4 layout by the grade's full flow
# ----------------------------------------------------------------------------

# Release 2.4 is a new run of the grade's flow, the one that made release
# 2.0, on the RTL with the four patches. It runs in build/eco5/flow, where
# synth-eco5 already puts its synthesis, so every stage keeps its database
# there and redoes only when the content of its inputs changes.
ECO5_FINAL  := $(ECO5_FLOW)/final
ECO5_LAYOUT := $(ECO5_FLOW)/layout
ECO5_VARS    = $(filter-out BUILD=%,$(GRADE_VARS)) BUILD=$(ECO5_FLOW) RTL="$(ECO5_RTL)"
ECO5_STAGES := floorplan place cts route eco finish gds equiv timing

.PHONY: eco5 $(addsuffix -eco5,$(ECO5_STAGES)) ci-flow-eco5 check-floorplan-eco5 early-eco5 layout-image-eco5 slack-eco5 checks-eco5 \
        signoff-eco5 function-eco5

eco5: gds-eco5

# The call runs every time, and the sub-make's own stamps decide what is
# redone
$(addsuffix -eco5,$(ECO5_STAGES)): eco5-sources
	@$(MAKE) --no-print-directory $(ECO5_VARS) $(@:-eco5=)

# ============================================================================
# Continuous integration
# ============================================================================

# Synthesis to global placement, with the floorplan and scan check
ci-flow-eco5: place-eco5
	@$(MAKE) --no-print-directory check-floorplan-eco5

# The grade's floorplan check. The frozen outline holds release 2.4's larger
# logic at more than the specification's starting utilization, a miss that
# signoff/pending lists under check-floorplan-eco5. That line alone may fail
# at the floorplan, and only while the row stands. The placed layout's
# checks must all pass.
ECO5_UTILIZATION_MISS := ^FAIL: utilization [0-9.]*% outside 52.5 53.5$$

check-floorplan-eco5: place-eco5
	@if CHECK_DEF=$(ECO5_LAYOUT)/floorplan.def CHECK_STAGE=floorplan $(ROUTER_REPORT) -threads 8 \
	       scripts/check_floorplan.tcl > $(ECO5_LAYOUT)/check_floorplan.log 2>&1; then \
	    grep -E 'CHECK' $(ECO5_LAYOUT)/check_floorplan.log; \
	elif ! grep -q '^CHECK FAIL: 1 problem' $(ECO5_LAYOUT)/check_floorplan.log || \
	     ! grep -q -E '$(ECO5_UTILIZATION_MISS)' $(ECO5_LAYOUT)/check_floorplan.log; then \
	    grep -E 'FAIL|Error' $(ECO5_LAYOUT)/check_floorplan.log; exit 1; \
	elif ! grep -q '^check-floorplan-eco5 ' signoff/pending; then \
	    grep -E 'FAIL' $(ECO5_LAYOUT)/check_floorplan.log; echo "check-floorplan-eco5: the miss is not listed in signoff/pending"; exit 1; \
	else \
	    grep -E '^utilization|FAIL' $(ECO5_LAYOUT)/check_floorplan.log; \
	    echo "check-floorplan-eco5: the floorplan's utilization misses its window, as signoff/pending lists"; \
	fi
	CHECK_DEF=$(ECO5_LAYOUT)/place.def CHECK_STAGE=place $(ROUTER_REPORT) -threads 8 scripts/check_floorplan.tcl \
	    > $(ECO5_LAYOUT)/check_place.log 2>&1 || (grep -E 'FAIL|Error' $(ECO5_LAYOUT)/check_place.log; false)
	@grep -E 'CHECK|chain|utilization' $(ECO5_LAYOUT)/check_place.log
	SHARE_DEF=$(ECO5_LAYOUT)/place.def $(ROUTER_REPORT) -threads 8 scripts/vt_share.tcl > $(ECO5_LAYOUT)/vt_share.log 2>&1 \
	    || (tail -3 $(ECO5_LAYOUT)/vt_share.log; false)
	@grep -E '^(cells|VT)' $(ECO5_LAYOUT)/vt_share.log

# Sign-off's early run on the placed design: constraints, exceptions, taps
early-eco5: place-eco5
	signoff run signoff/orillia_dbc_1g2_eco5.toml -j 4 --early $(ECO5_LAYOUT)/place.def

# Lock, design, bench, coverage and mutants on the RTL with the four patches
function-eco5: eco5-sources
	signoff run signoff/orillia_dbc_1g2_eco5.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_eco5

# ============================================================================
# Layout picture
# ============================================================================

layout-image-eco5: gds-eco5
	IMAGE_DEF=$(ECO5_FINAL)/orillia_dbc.def IMAGE_PNG=$(ECO5_LAYOUT)/layout_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_image.tcl > $(ECO5_LAYOUT)/layout_image.log 2>&1
	python3 scripts/shrink_png.py $(ECO5_LAYOUT)/layout_full.png doc/layout_eco5.png

# ============================================================================
# Views, the project's checks and sign-off
# ============================================================================

# Views by the grade's hand-off rules, with the pins held to release 2.3's
# abstract
ECO5_VIEWS = GRADE_FINAL=$(ECO5_FINAL) GRADE_HANDOFF_DIR=$(ECO5_DIR)/handoff \
             GRADE_SIGNOFF=signoff/orillia_dbc_1g2_eco5.toml GRADE_VIEWS_DIR=views/1g2_eco5 GRADE_PINS=views/1g2_eco4/orillia_dbc.lef
ECO5_VIEW_TARGETS := handoff-eco5 views-eco5 check-pins-eco5 check-pins-eco5-fault read-views-eco5 read-views-eco5-fault

.PHONY: $(ECO5_VIEW_TARGETS)

handoff-eco5: gds-eco5

$(ECO5_VIEW_TARGETS):
	@$(MAKE) --no-print-directory $(ECO5_VIEWS) $(subst -eco5,-1g2,$@)

# The project's checks on the layout, with the four-state run on the RTL
# with the four patches and on the final netlist, and release 2.0's layout
# for the hold check's fault runs, which sign-off builds first
ECO5_CHECKS = CHECKS_FLOW=$(ECO5_FLOW) CHECKS_DIR=build/checks_eco5 CHECKS_SDC=$(GRADE_SDC) CHECKS_RTL=$(ECO5_SRC)/rtl \
              CHECKS_GATES=1 RELEASE_FINAL=$(GRADE_DIR)/flow/final

checks-eco5: gds-eco5
	$(MAKE) --no-print-directory -k checks checks-faults $(ECO5_CHECKS)

# Setup, hold and the electrical limits in sign-off's own timing, in a
# folder apart from the full run's
slack-eco5: gds-eco5
	signoff run signoff/orillia_dbc_1g2_eco5.toml -j 4 --only slack,electrical --out build/signoff/eco5_slack

# Release 2.4's sign-off. Its frozen check compares the outline and pins
# with release 2.0's final layout, which is built first.
signoff-eco5:
	@$(MAKE) --no-print-directory gds-1g2 gds-eco5 handoff-eco5 check-pins-eco5 check-pins-eco5-fault
	$(call signoff_run,signoff/orillia_dbc_1g2_eco5.toml,build/signoff/eco5,$(ECO5_CHECKS))
