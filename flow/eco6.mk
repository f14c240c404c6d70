# ----------------------------------------------------------------------------
# eco6.mk : release 2.5 layout by the grade's full flow
# ----------------------------------------------------------------------------

# Release 2.5 is a new run of the grade's flow, the one that made release
# 2.0, on the RTL with the five patches. It runs in build/eco6/flow, where
# synth-eco6 already puts its synthesis, so every stage keeps its database
# there and redoes only when the content of its inputs changes.
ECO6_FINAL  := $(ECO6_FLOW)/final
ECO6_LAYOUT := $(ECO6_FLOW)/layout
ECO6_VARS    = $(filter-out BUILD=%,$(GRADE_VARS)) BUILD=$(ECO6_FLOW) RTL="$(ECO6_RTL)" FINISH_IN=buses
ECO6_STAGES := floorplan place cts route eco buses finish gds equiv timing

.PHONY: eco6 $(addsuffix -eco6,$(ECO6_STAGES)) ci-flow-eco6 check-floorplan-eco6 early-eco6 layout-image-eco6 slack-eco6 checks-eco6 \
        signoff-eco6 function-eco6

eco6: gds-eco6

# The call runs every time, and the sub-make's own stamps decide what is
# redone
$(addsuffix -eco6,$(ECO6_STAGES)): eco6-sources
	@$(MAKE) --no-print-directory $(ECO6_VARS) $(@:-eco6=)

# ============================================================================
# Bus cells moved onto their paths, on the routed database
# ============================================================================

# A stage of release 2.5 alone between the ECO and the fillers. Inside the
# call above it is one more stage of the grade's flow, and finish takes its
# database.
ifeq ($(BUILD),$(ECO6_FLOW))
INPUTS_buses  = $(LAYOUT_DIR)/eco.odb $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_SCRIPTS) flow/eco6_buses.tcl $(BUS_SCRIPTS) $(FLOW_SETTINGS)
COMMAND_buses = $(ROUTER) flow/eco6_buses.tcl

.PHONY: buses

$(STAMPS)/buses.in: $(LAYOUT_DIR)/eco.def

buses: $(LAYOUT_DIR)/buses.def

$(LAYOUT_DIR)/buses.def: $(STAMPS)/buses.in
	$(LAYOUT_ENV) $(ROUTER) flow/eco6_buses.tcl > $(LAYOUT_DIR)/buses.log 2>&1 || (tail -20 $(LAYOUT_DIR)/buses.log; false)
	$(ROUTER_LOG_CHECK) $(LAYOUT_DIR)/buses.log
	@grep -E '^(buses:|slack buses)' $(LAYOUT_DIR)/buses.log
endif

# ============================================================================
# Continuous integration
# ============================================================================

# Synthesis to global placement, with the floorplan and scan check
ci-flow-eco6: place-eco6
	@$(MAKE) --no-print-directory check-floorplan-eco6

# The grade's floorplan check. The frozen outline holds release 2.5's larger
# logic at more than the specification's starting utilization, a miss that
# signoff/pending lists under check-floorplan-eco6. That line alone may fail
# at the floorplan, and only while the row stands. The placed layout's
# checks must all pass.
ECO6_UTILIZATION_MISS := ^FAIL: utilization [0-9.]*% outside 52.5 53.5$$

check-floorplan-eco6: place-eco6
	@if CHECK_DEF=$(ECO6_LAYOUT)/floorplan.def CHECK_STAGE=floorplan $(ROUTER_REPORT) -threads 8 \
	       scripts/check_floorplan.tcl > $(ECO6_LAYOUT)/check_floorplan.log 2>&1; then \
	    grep -E 'CHECK' $(ECO6_LAYOUT)/check_floorplan.log; \
	elif ! grep -q '^CHECK FAIL: 1 problem' $(ECO6_LAYOUT)/check_floorplan.log || \
	     ! grep -q -E '$(ECO6_UTILIZATION_MISS)' $(ECO6_LAYOUT)/check_floorplan.log; then \
	    grep -E 'FAIL|Error' $(ECO6_LAYOUT)/check_floorplan.log; exit 1; \
	elif ! grep -q '^check-floorplan-eco6 ' signoff/pending; then \
	    grep -E 'FAIL' $(ECO6_LAYOUT)/check_floorplan.log; echo "check-floorplan-eco6: the miss is not listed in signoff/pending"; exit 1; \
	else \
	    grep -E '^utilization|FAIL' $(ECO6_LAYOUT)/check_floorplan.log; \
	    echo "check-floorplan-eco6: the floorplan's utilization misses its window, as signoff/pending lists"; \
	fi
	CHECK_DEF=$(ECO6_LAYOUT)/place.def CHECK_STAGE=place $(ROUTER_REPORT) -threads 8 scripts/check_floorplan.tcl \
	    > $(ECO6_LAYOUT)/check_place.log 2>&1 || (grep -E 'FAIL|Error' $(ECO6_LAYOUT)/check_place.log; false)
	@grep -E 'CHECK|chain|utilization' $(ECO6_LAYOUT)/check_place.log
	SHARE_DEF=$(ECO6_LAYOUT)/place.def $(ROUTER_REPORT) -threads 8 scripts/vt_share.tcl > $(ECO6_LAYOUT)/vt_share.log 2>&1 \
	    || (tail -3 $(ECO6_LAYOUT)/vt_share.log; false)
	@grep -E '^(cells|VT)' $(ECO6_LAYOUT)/vt_share.log

# Sign-off's early run on the placed design: constraints, exceptions, taps
early-eco6: place-eco6
	signoff run signoff/orillia_dbc_1g2_eco6.toml -j 4 --early $(ECO6_LAYOUT)/place.def

# Lock, design, bench, coverage and mutants on the RTL with the five patches
function-eco6: eco6-sources
	signoff run signoff/orillia_dbc_1g2_eco6.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_eco6

# ============================================================================
# Layout picture
# ============================================================================

layout-image-eco6: gds-eco6
	IMAGE_DEF=$(ECO6_FINAL)/orillia_dbc.def IMAGE_PNG=$(ECO6_LAYOUT)/layout_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_image.tcl > $(ECO6_LAYOUT)/layout_image.log 2>&1
	python3 scripts/shrink_png.py $(ECO6_LAYOUT)/layout_full.png doc/layout_eco6.png

# ============================================================================
# Views, the project's checks and sign-off
# ============================================================================

# Views by the grade's hand-off rules, with the pins held to release 2.4's
# abstract
ECO6_VIEWS = GRADE_FINAL=$(ECO6_FINAL) GRADE_HANDOFF_DIR=$(ECO6_DIR)/handoff \
             GRADE_SIGNOFF=signoff/orillia_dbc_1g2_eco6.toml GRADE_VIEWS_DIR=views/1g2_eco6 GRADE_PINS=views/1g2_eco5/orillia_dbc.lef
ECO6_VIEW_TARGETS := handoff-eco6 views-eco6 check-pins-eco6 check-pins-eco6-fault read-views-eco6 read-views-eco6-fault

.PHONY: $(ECO6_VIEW_TARGETS)

handoff-eco6: gds-eco6

$(ECO6_VIEW_TARGETS):
	@$(MAKE) --no-print-directory $(ECO6_VIEWS) $(subst -eco6,-1g2,$@)

# The project's checks on the layout, with the four-state run on the RTL
# with the five patches and on the final netlist, and release 2.0's layout
# for the hold check's fault runs, which sign-off builds first
ECO6_CHECKS = CHECKS_FLOW=$(ECO6_FLOW) CHECKS_DIR=build/checks_eco6 CHECKS_SDC=$(GRADE_SDC) CHECKS_RTL=$(ECO6_SRC)/rtl \
              CHECKS_GATES=1 RELEASE_FINAL=$(GRADE_DIR)/flow/final

checks-eco6: gds-eco6
	$(MAKE) --no-print-directory -k checks checks-faults $(ECO6_CHECKS)

# Setup, hold and the electrical limits in sign-off's own timing, in a
# folder apart from the full run's
slack-eco6: gds-eco6
	signoff run signoff/orillia_dbc_1g2_eco6.toml -j 4 --only slack,electrical --out build/signoff/eco6_slack

# Release 2.5's sign-off. Its frozen check compares the outline and pins
# with release 2.0's final layout, which is built first.
signoff-eco6:
	@$(MAKE) --no-print-directory gds-1g2 gds-eco6 handoff-eco6 check-pins-eco6 check-pins-eco6-fault
	$(call signoff_run,signoff/orillia_dbc_1g2_eco6.toml,build/signoff/eco6,$(ECO6_CHECKS))
