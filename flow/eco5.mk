# ----------------------------------------------------------------------------
# eco5.mk : release 2.4 ECO on release 2.3's routed database
# ----------------------------------------------------------------------------

# Release 2.3's layout stays as it is. The ECO starts from copies of its
# routed database, final DEF and final netlist, which sign-off's frozen check
# and the wiring check also compare the result with, and edits them toward
# the synthesis of the RTL with the four patches (synth-eco5). Each stage
# keeps its database, and redoes only when the content of its inputs
# changes.
ECO5_DIR     ?= build/eco5
ECO5_SRC     ?= $(ECO5_DIR)/src
ECO5_NETLIST ?= $(ECO5_DIR)/flow/synth/orillia_dbc.v
ECO5_START   := $(ECO5_DIR)/start
ECO5_LAYOUT  := $(ECO5_DIR)/layout
ECO5_FINAL   := $(ECO5_DIR)/final
ECO5_STAMPS  := $(ECO5_DIR)/stamps
ECO5_THREADS := 8

ECO5_ENV      = FLOW_THREADS=$(ECO5_THREADS) FLOW_OUT=$(ECO5_LAYOUT) FLOW_SDC=$(GRADE_SDC)_func.sdc \
                FLOW_SDC_SHIFT=$(GRADE_SDC)_shift.sdc FLOW_SETTINGS=flow/settings_1g2.tcl

.PHONY: eco5 check-wiring-eco5 check-wiring-eco5-fault layout-image-eco5 slack-eco5 checks-eco5 signoff-eco5 \
        function-eco5

eco5: $(ECO5_FINAL)/orillia_dbc.gds

# ============================================================================
# Start: release 2.3's layout, built by its own targets
# ============================================================================

$(ECO5_STAMPS)/start.in: FORCE
	@$(MAKE) --no-print-directory eco4
	@scripts/stamp.sh $@ "copy of release 2.3's layout" $(ECO4_LAYOUT)/final.odb \
	    $(ECO4_FINAL)/orillia_dbc.def $(ECO4_FINAL)/orillia_dbc.v $(ECO4_LAYOUT)/floorplan.def

$(ECO5_START)/orillia_dbc.def: $(ECO5_STAMPS)/start.in
	@mkdir -p $(ECO5_START) $(ECO5_LAYOUT)
	cp $(ECO4_LAYOUT)/final.odb $(ECO5_START)/orillia_dbc.odb
	cp $(ECO4_FINAL)/orillia_dbc.v $(ECO5_START)/orillia_dbc.v
	cp $(ECO4_LAYOUT)/floorplan.def $(ECO5_LAYOUT)/floorplan.def
	cp $(ECO4_FINAL)/orillia_dbc.def $@

# ============================================================================
# Edit list: endpoints compared, cones rebuilt, retired cells found
# ============================================================================

# The endpoints are compared between release 2.3's final netlist and the
# new synthesis
ECO5_EDIT_INPUTS = $(ECO5_START)/orillia_dbc.def $(ECO5_START)/orillia_dbc.odb $(ECO5_START)/orillia_dbc.v \
                   $(ECO5_NETLIST) flow/setup.tcl flow/eco5_edits.tcl scripts/eco_edits.py flow/settings_1g2.tcl

$(ECO5_STAMPS)/edits.in: FORCE $(ECO5_START)/orillia_dbc.def $(ECO5_NETLIST)
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco5_edits.tcl" $(ECO5_EDIT_INPUTS)

$(ECO5_LAYOUT)/eco5_edits.txt: $(ECO5_STAMPS)/edits.in
	$(ECO5_ENV) FLOW_IN=$(ECO5_START)/orillia_dbc.odb ECO5_START_NETLIST=$(ECO5_START)/orillia_dbc.v \
	ECO5_NETLIST=$(ECO5_NETLIST) \
	    $(ROUTER) flow/eco5_edits.tcl > $(ECO5_LAYOUT)/edits.log 2>&1 || (tail -20 $(ECO5_LAYOUT)/edits.log; false)
	$(ROUTER_LOG_CHECK) $(ECO5_LAYOUT)/edits.log
	@grep -E '^(endpoints|registers|cells (added|removed))' $(ECO5_LAYOUT)/eco5_edits.rpt

# ============================================================================
# Placement and repair of the new cells beside the logic they join
# ============================================================================

ECO5_PLACE_INPUTS = $(ECO5_LAYOUT)/eco5_edits.txt $(ECO5_START)/orillia_dbc.odb $(GRADE_SDC)_func.sdc \
                    $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) flow/eco5_place.tcl flow/eco4_sizing.tcl \
                    flow/eco4_supplies.tcl flow/settings_1g2.tcl $(BUS_SCRIPTS)

$(ECO5_STAMPS)/place.in: FORCE $(ECO5_LAYOUT)/eco5_edits.txt
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco5_place.tcl" $(ECO5_PLACE_INPUTS)

$(ECO5_LAYOUT)/eco5_patched.def: $(ECO5_STAMPS)/place.in
	$(ECO5_ENV) FLOW_IN=$(ECO5_START)/orillia_dbc.odb ECO5_EDITS=$(ECO5_LAYOUT)/eco5_edits.txt \
	    $(ROUTER) flow/eco5_place.tcl > $(ECO5_LAYOUT)/place.log 2>&1 || (tail -20 $(ECO5_LAYOUT)/place.log; false)
	$(ROUTER_LOG_CHECK) $(ECO5_LAYOUT)/place.log
	@grep -E '^(eco5:|slack (start|edits|placed):)' $(ECO5_LAYOUT)/place.log

# ============================================================================
# Routing of the touched nets around the held wiring of all others
# ============================================================================

# One shell command: $(1) stage name, $(2) patched DEF, $(3) net list,
# $(4) spliced DEF, $(5) the new cells. A round that stops on pins shut in
# by held wiring (DRT-0073) names their cells, and one that ends with
# violations names the held nets in them. The next round releases the held
# nets over those cells and the named ones. The placement stage names the
# nets of release 2.3 that are released only over cells with pins shut in.
# The route lists the nets it wired, the released ones among them.
ECO5_ROUTE_ROUNDS := 1 2 3 4 5 6 7 8

define eco5_route
	: > $(ECO5_LAYOUT)/$(1)_blocked.txt; : > $(ECO5_LAYOUT)/$(1)_held_conflicts.txt; \
	for attempt in $(ECO5_ROUTE_ROUNDS); do \
	  FLOW_THREADS=$(ECO5_THREADS) FLOW_OUT=$(ECO5_LAYOUT) FLOW_IN=$(2) ECO5_NETS=$(3) ECO5_ROUTE_NAME=$(1) \
	  ECO5_CELLS=$(5) ECO5_BLOCKED=$(ECO5_LAYOUT)/$(1)_blocked.txt ECO5_CONFLICTS=$(ECO5_LAYOUT)/$(1)_held_conflicts.txt \
	  ECO5_CRITICAL=$(ECO5_LAYOUT)/eco5_critical_nets.txt \
	      $(ROUTER) flow/eco5_route.tcl > $(ECO5_LAYOUT)/$(1).log 2>&1 && break; \
	  grep -E '^eco5 route:' $(ECO5_LAYOUT)/$(1).log; \
	  if grep -q 'DRT-0073' $(ECO5_LAYOUT)/$(1).log; then \
	    sed -n 's/.*No access point for \([^ ]*\)\/[^/ ]* (.*/\1/p' $(ECO5_LAYOUT)/$(1).log \
	        | sort -u >> $(ECO5_LAYOUT)/$(1)_blocked.txt; \
	  elif grep -q 'eco5 route: [0-9]* violations' $(ECO5_LAYOUT)/$(1).log && \
	       [ -s $(ECO5_LAYOUT)/$(1)_conflicts.txt ]; then \
	    cat $(ECO5_LAYOUT)/$(1)_conflicts.txt >> $(ECO5_LAYOUT)/$(1)_held_conflicts.txt; \
	    echo >> $(ECO5_LAYOUT)/$(1)_held_conflicts.txt; \
	  else \
	    tail -20 $(ECO5_LAYOUT)/$(1).log; exit 1; \
	  fi; \
	  echo "eco5 route: round $$attempt, $$(sort -u $(ECO5_LAYOUT)/$(1)_blocked.txt | grep -c .) cells with pins shut in, $$(sort -u $(ECO5_LAYOUT)/$(1)_held_conflicts.txt | grep -c .) held nets in violations"; \
	  if [ $$attempt = $(lastword $(ECO5_ROUTE_ROUNDS)) ]; then exit 1; fi; \
	done; \
	$(ROUTER_LOG_CHECK) $(ECO5_LAYOUT)/$(1).log && grep -E '^eco5 route:' $(ECO5_LAYOUT)/$(1).log && \
	python3 scripts/splice_nets.py $(2) $(ECO5_LAYOUT)/$(1)_routed.def $(ECO5_LAYOUT)/$(1)_nets.txt $(4)
endef

ECO5_ROUTE_INPUTS = $(ECO5_LAYOUT)/eco5_patched.def $(ECO5_LAYOUT)/eco5_nets.txt $(ECO5_LAYOUT)/eco5_cells.txt \
                    $(ECO5_LAYOUT)/eco5_critical_nets.txt \
                    flow/eco5_route.tcl tools/hooks/metal_route.tcl scripts/splice_nets.py

$(ECO5_STAMPS)/route.in: FORCE $(ECO5_LAYOUT)/eco5_patched.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco5_route.tcl" $(ECO5_ROUTE_INPUTS)

$(ECO5_LAYOUT)/eco5_route.def: $(ECO5_STAMPS)/route.in
	@$(call eco5_route,route,$(ECO5_LAYOUT)/eco5_patched.def,$(ECO5_LAYOUT)/eco5_nets.txt,$@,$(ECO5_LAYOUT)/eco5_cells.txt)

# ============================================================================
# Last repairs on the routed database, and their nets routed the same way
# ============================================================================

# Each round times the routed design on its extracted wires and repairs what
# misses with the change's own cells; the nets it touches are routed again
# around the held wiring before the next round times them. A round without a
# repair ends the stage. The repairs may size and buffer the cells and nets
# that the change or an earlier round added, and of release 2.3's nets only
# those that the placement stage opened to repair.
ECO5_FIX_ROUNDS := 1 2 3

ECO5_FIX_INPUTS = $(ECO5_LAYOUT)/eco5_route.def $(ECO5_LAYOUT)/eco5_cells.txt $(ECO5_LAYOUT)/eco5_nets.txt \
                  $(ECO5_LAYOUT)/start_cells.txt $(ECO5_LAYOUT)/eco5_repair_nets.txt $(ECO5_LAYOUT)/eco5_critical_nets.txt \
                  $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) flow/eco5_fix.tcl flow/eco4_sizing.tcl \
                  flow/eco4_supplies.tcl flow/eco5_route.tcl flow/settings_1g2.tcl tools/hooks/metal_route.tcl \
                  scripts/splice_nets.py

$(ECO5_STAMPS)/fix.in: FORCE $(ECO5_LAYOUT)/eco5_route.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco5_fix.tcl, rounds $(ECO5_FIX_ROUNDS)" $(ECO5_FIX_INPUTS)

$(ECO5_LAYOUT)/eco5.def: $(ECO5_STAMPS)/fix.in
	@awk 1 $(ECO5_LAYOUT)/eco5_cells.txt > $(ECO5_LAYOUT)/fix_cells.txt; \
	awk 1 $(ECO5_LAYOUT)/eco5_nets.txt > $(ECO5_LAYOUT)/fix_nets.txt; \
	: > $(ECO5_LAYOUT)/fix_released.txt; \
	current=$(ECO5_LAYOUT)/eco5_route.def; \
	for round in $(ECO5_FIX_ROUNDS); do \
	  $(ECO5_ENV) FLOW_IN=$$current ECO5_CELLS=$(ECO5_LAYOUT)/fix_cells.txt ECO5_NETS=$(ECO5_LAYOUT)/fix_nets.txt \
	  ECO5_START_CELLS=$(ECO5_LAYOUT)/start_cells.txt ECO5_REPAIR_NETS=$(ECO5_LAYOUT)/eco5_repair_nets.txt \
	  ECO5_FIX_NAME=fix$$round \
	      $(ROUTER) flow/eco5_fix.tcl > $(ECO5_LAYOUT)/fix$$round.log 2>&1 || { tail -20 $(ECO5_LAYOUT)/fix$$round.log; exit 1; }; \
	  $(ROUTER_LOG_CHECK) $(ECO5_LAYOUT)/fix$$round.log || exit 1; \
	  grep -E '^(eco5 fix:|slack routed:)' $(ECO5_LAYOUT)/fix$$round.log; \
	  grep -q . $(ECO5_LAYOUT)/fix$${round}_nets.txt || break; \
	  $(call eco5_route,fix$${round}_route,$(ECO5_LAYOUT)/fix$${round}_patched.def,$(ECO5_LAYOUT)/fix$${round}_nets.txt,$(ECO5_LAYOUT)/fix$$round.def,$(ECO5_LAYOUT)/fix$${round}_route_cells.txt) || exit 1; \
	  awk 1 $(ECO5_LAYOUT)/fix$${round}_cells.txt >> $(ECO5_LAYOUT)/fix_cells.txt; \
	  awk 1 $(ECO5_LAYOUT)/fix$${round}_nets.txt >> $(ECO5_LAYOUT)/fix_nets.txt; \
	  awk 1 $(ECO5_LAYOUT)/fix$${round}_route_released.txt >> $(ECO5_LAYOUT)/fix_released.txt; \
	  current=$(ECO5_LAYOUT)/fix$$round.def; \
	done; \
	cp $$current $@
	@awk 1 $(ECO5_LAYOUT)/fix_nets.txt $(ECO5_LAYOUT)/route_released.txt $(ECO5_LAYOUT)/fix_released.txt \
	    | grep . | sort -u > $(ECO5_LAYOUT)/eco5_all_nets.txt
	@grep . $(ECO5_LAYOUT)/fix_cells.txt > $(ECO5_LAYOUT)/eco5_all_cells.txt

# ============================================================================
# Finish: fillers, checks, final DEF and netlist, GDS
# ============================================================================

ECO5_FINISH_INPUTS = $(ECO5_LAYOUT)/eco5.def $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) \
                     flow/eco5_finish.tcl flow/eco4_supplies.tcl flow/settings_1g2.tcl

$(ECO5_STAMPS)/finish.in: FORCE $(ECO5_LAYOUT)/eco5.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco5_finish.tcl" $(ECO5_FINISH_INPUTS)

# The untouched nets must keep release 2.3's wiring exactly
$(ECO5_FINAL)/orillia_dbc.def: $(ECO5_STAMPS)/finish.in scripts/eco_wiring.py scripts/compare_wiring.py
	$(ECO5_ENV) FLOW_IN=$(ECO5_LAYOUT)/eco5.def FLOW_FINAL=$(ECO5_FINAL) \
	    $(ROUTER) flow/eco5_finish.tcl > $(ECO5_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO5_LAYOUT)/finish.log; false)
	$(ROUTER_LOG_CHECK) $(ECO5_LAYOUT)/finish.log
	@grep -E '^(slack final|eco5 final:)' $(ECO5_LAYOUT)/finish.log
	$(ECO5_WIRING) $@ $(ECO5_LAYOUT)/eco5_all_nets.txt > $(ECO5_LAYOUT)/wiring.log || (cat $(ECO5_LAYOUT)/wiring.log; rm -f $@; false)
	@tail -2 $(ECO5_LAYOUT)/wiring.log

$(ECO5_FINAL)/orillia_dbc.gds: $(ECO5_FINAL)/orillia_dbc.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd gds=$@ \
	    > $(ECO5_FINAL)/stream.log 2>&1 || (tail -5 $(ECO5_FINAL)/stream.log; false)
	@tail -1 $(ECO5_FINAL)/stream.log

# ============================================================================
# Wiring against the start
# ============================================================================

# Retired cells and nets, new cells and refilled gaps are the change's own;
# every other cell and every untouched net must be as in release 2.3
ECO5_WIRING = python3 scripts/eco_wiring.py --removed $(ECO5_LAYOUT)/eco5_removed.txt \
              --removed-nets $(ECO5_LAYOUT)/eco5_removed_nets.txt --added $(ECO5_LAYOUT)/eco5_all_cells.txt \
              $(ECO5_START)/orillia_dbc.def

check-wiring-eco5: $(ECO5_FINAL)/orillia_dbc.def
	$(ECO5_WIRING) $< $(ECO5_LAYOUT)/eco5_all_nets.txt

# A copy with one untouched net's wiring moved by a track must fail
check-wiring-eco5-fault: $(ECO5_FINAL)/orillia_dbc.def
	$(ECO5_WIRING) --spoil $(ECO5_LAYOUT)/wiring_fault.def $< $(ECO5_LAYOUT)/eco5_all_nets.txt \
	    > $(ECO5_LAYOUT)/wiring_fault.log 2>&1; \
	status=$$?; rm -f $(ECO5_LAYOUT)/wiring_fault.def; tail -3 $(ECO5_LAYOUT)/wiring_fault.log; \
	if [ $$status -ne 1 ]; then echo "check-wiring-eco5-fault: the spoiled copy passed"; exit 1; fi; \
	echo "check-wiring-eco5-fault: the spoiled copy failed as it must"

# ============================================================================
# Layout picture
# ============================================================================

ECO5_IMAGE_DIR ?= $(ECO5_LAYOUT)

# As release 2.3's picture, with the nets routed again in yellow (highlight
# 1), the new cells in highlight 4 and a cross at each site of a removed
# cell, at the older pictures' scale, so that the file stays small
layout-image-eco5: $(ECO5_FINAL)/orillia_dbc.def
	@mkdir -p $(ECO5_IMAGE_DIR)
	awk -v OFS='\t' \
	    'FNR == 1 {file++} \
	     file == 1 {print 1, $$1, "net"} \
	     file == 2 {print 4, $$2} \
	     file == 3 {print 0, $$1, "site", "cyan", $$3 / 1000 + 0.2, $$4 / 1000 + 0.135}' \
	    $(ECO5_LAYOUT)/eco5_all_nets.txt $(ECO5_LAYOUT)/eco5_all_cells.txt $(ECO5_LAYOUT)/eco5_removed.txt \
	    > $(ECO5_IMAGE_DIR)/layout_highlight.txt
	IMAGE_DEF=$< IMAGE_PNG=$(ECO5_IMAGE_DIR)/layout_full.png IMAGE_HIGHLIGHT=$(ECO5_IMAGE_DIR)/layout_highlight.txt \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads 2 scripts/layout_image.tcl \
	    > $(ECO5_IMAGE_DIR)/layout_image.log 2>&1 || (tail -5 $(ECO5_IMAGE_DIR)/layout_image.log; false)
	@grep '^layout_image' $(ECO5_IMAGE_DIR)/layout_image.log
	python3 scripts/shrink_png.py --colour $(ECO5_IMAGE_DIR)/layout_full.png doc/layout_eco5.png

# ============================================================================
# Views, the project's checks and sign-off
# ============================================================================

# Views of the ECO's layout by the grade's hand-off rules, with the pins held
# to release 2.3's abstract
ECO5_VIEWS = GRADE_FINAL=$(ECO5_DIR)/final GRADE_HANDOFF_DIR=$(ECO5_DIR)/handoff \
             GRADE_SIGNOFF=signoff/orillia_dbc_1g2_eco5.toml GRADE_VIEWS_DIR=views/1g2_eco5 GRADE_PINS=views/1g2_eco4/orillia_dbc.lef
ECO5_VIEW_TARGETS := handoff-eco5 views-eco5 check-pins-eco5 check-pins-eco5-fault read-views-eco5 read-views-eco5-fault

.PHONY: $(ECO5_VIEW_TARGETS)

handoff-eco5: eco5

$(ECO5_VIEW_TARGETS):
	@$(MAKE) --no-print-directory $(ECO5_VIEWS) $(subst -eco5,-1g2,$@)

# The project's checks on the ECO's layout: the four-state run on the RTL
# with the four patches and on the final netlist, the spare cells by their
# connections, and release 2.0's layout for the hold check's fault runs
ECO5_CHECKS = CHECKS_FLOW=$(ECO5_DIR) CHECKS_DIR=build/checks_eco5 CHECKS_SDC=$(GRADE_SDC) CHECKS_RTL=$(ECO5_SRC)/rtl \
              CHECKS_GATES=1 CHECKS_SPARES=1 RELEASE_FINAL=$(GRADE_DIR)/flow/final

checks-eco5: eco5 eco5-sources
	$(MAKE) --no-print-directory -k checks checks-faults $(ECO5_CHECKS)

# Setup, hold and the electrical limits in sign-off's own timing, between
# layouts, in a folder apart from the full run's
slack-eco5: eco5
	signoff run signoff/orillia_dbc_1g2_eco5.toml -j 4 --only slack,electrical --out build/signoff/eco5_slack

# Release 2.4's sign-off. Its frozen check compares the layout with release
# 2.3's, which the ECO's start copies, and the wiring check holds every net
# that the change does not touch to release 2.3's wiring.
signoff-eco5: eco5
	@$(MAKE) --no-print-directory handoff-eco5 check-wiring-eco5 check-wiring-eco5-fault
	$(call signoff_run,signoff/orillia_dbc_1g2_eco5.toml,build/signoff/eco5,$(ECO5_CHECKS))

# Lock, design, bench and mutants on the RTL with the four patches
function-eco5: eco5-sources
	signoff run signoff/orillia_dbc_1g2_eco5.toml -j 4 --only lock,design,bench,mutants \
	  --out build/signoff/function_eco5
