# ----------------------------------------------------------------------------
# eco4.mk : release 2.3 ECO on release 2.2's routed database
# ----------------------------------------------------------------------------

# Release 2.2's layout stays as it is. The ECO starts from copies of its
# routed database and final DEF, which sign-off's frozen check also compares
# the result with, and edits them toward the synthesis of the RTL with the
# three patches (synth-eco4). Each stage keeps its database, and redoes only
# when the content of its inputs changes.
ECO4_START   := $(ECO4_DIR)/start
ECO4_LAYOUT  := $(ECO4_DIR)/layout
ECO4_FINAL   := $(ECO4_DIR)/final
ECO4_STAMPS  := $(ECO4_DIR)/stamps
ECO4_THREADS ?= 6

ECO4_ENV      = FLOW_THREADS=$(ECO4_THREADS) FLOW_OUT=$(ECO4_LAYOUT) FLOW_SDC=$(GRADE_SDC)_func.sdc \
                FLOW_SDC_SHIFT=$(GRADE_SDC)_shift.sdc FLOW_SETTINGS=flow/settings_1g2.tcl

.PHONY: eco4 check-wiring-eco4 check-wiring-eco4-fault layout-image-eco4

eco4: $(ECO4_FINAL)/orillia_dbc.gds

# ============================================================================
# Start: release 2.2's layout, built by its own targets
# ============================================================================

$(ECO4_STAMPS)/start.in: FORCE
	@$(MAKE) --no-print-directory eco3
	@scripts/stamp.sh $@ "copy of release 2.2's layout" $(ECO3_LAYOUT)/eco3.odb \
	    $(ECO3_FINAL)/orillia_dbc.def $(ECO3_LAYOUT)/floorplan.def $(ECO3_NETLIST)

$(ECO4_START)/orillia_dbc.def: $(ECO4_STAMPS)/start.in
	@mkdir -p $(ECO4_START) $(ECO4_LAYOUT)
	cp $(ECO3_LAYOUT)/eco3.odb $(ECO4_START)/orillia_dbc.odb
	cp $(ECO3_NETLIST) $(ECO4_START)/orillia_dbc_synth.v
	cp $(ECO3_LAYOUT)/floorplan.def $(ECO4_LAYOUT)/floorplan.def
	cp $(ECO3_FINAL)/orillia_dbc.def $@

# ============================================================================
# Edit list: endpoints compared, cones rebuilt, retired cells found
# ============================================================================

ECO4_EDIT_INPUTS = $(ECO4_START)/orillia_dbc.def $(ECO4_START)/orillia_dbc.odb $(ECO4_START)/orillia_dbc_synth.v \
                   $(ECO4_NETLIST) flow/setup.tcl flow/eco4_edits.tcl scripts/eco_edits.py flow/settings_1g2.tcl

$(ECO4_STAMPS)/edits.in: FORCE $(ECO4_START)/orillia_dbc.def $(ECO4_NETLIST)
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco4_edits.tcl" $(ECO4_EDIT_INPUTS)

$(ECO4_LAYOUT)/eco4_edits.txt: $(ECO4_STAMPS)/edits.in
	$(ECO4_ENV) FLOW_IN=$(ECO4_START)/orillia_dbc.odb ECO4_START_NETLIST=$(ECO4_START)/orillia_dbc_synth.v \
	ECO4_NETLIST=$(ECO4_NETLIST) \
	    $(ROUTER) flow/eco4_edits.tcl > $(ECO4_LAYOUT)/edits.log 2>&1 || (tail -20 $(ECO4_LAYOUT)/edits.log; false)
	$(ROUTER_LOG_CHECK) $(ECO4_LAYOUT)/edits.log
	@grep -E '^(endpoints|registers|cells (added|removed))' $(ECO4_LAYOUT)/eco4_edits.rpt

# ============================================================================
# Placement and repair of the new cells beside the logic they join
# ============================================================================

ECO4_PLACE_INPUTS = $(ECO4_LAYOUT)/eco4_edits.txt $(ECO4_START)/orillia_dbc.odb $(GRADE_SDC)_func.sdc \
                    $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) flow/eco4_place.tcl flow/eco4_sizing.tcl \
                    flow/eco4_supplies.tcl flow/settings_1g2.tcl $(BUS_SCRIPTS)

$(ECO4_STAMPS)/place.in: FORCE $(ECO4_LAYOUT)/eco4_edits.txt
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco4_place.tcl" $(ECO4_PLACE_INPUTS)

$(ECO4_LAYOUT)/eco4_patched.def: $(ECO4_STAMPS)/place.in
	$(ECO4_ENV) FLOW_IN=$(ECO4_START)/orillia_dbc.odb ECO4_EDITS=$(ECO4_LAYOUT)/eco4_edits.txt \
	    $(ROUTER) flow/eco4_place.tcl > $(ECO4_LAYOUT)/place.log 2>&1 || (tail -20 $(ECO4_LAYOUT)/place.log; false)
	$(ROUTER_LOG_CHECK) $(ECO4_LAYOUT)/place.log
	@grep -E '^(eco4:|slack (start|edits|placed):)' $(ECO4_LAYOUT)/place.log

# ============================================================================
# Routing of the touched nets around the held wiring of all others
# ============================================================================

# One shell command: $(1) stage name, $(2) patched DEF, $(3) net list,
# $(4) spliced DEF, $(5) the new cells. A round that stops on pins shut in by held wiring
# (DRT-0073) names their cells, and one that ends with violations names the
# held nets in them. The next round releases the held nets over those cells
# and the named ones. The route lists the nets it wired, the released ones
# among them.
ECO4_ROUTE_ROUNDS := 1 2 3 4 5 6 7 8

define eco4_route
	: > $(ECO4_LAYOUT)/$(1)_blocked.txt; : > $(ECO4_LAYOUT)/$(1)_held_conflicts.txt; \
	for attempt in $(ECO4_ROUTE_ROUNDS); do \
	  FLOW_THREADS=$(ECO4_THREADS) FLOW_OUT=$(ECO4_LAYOUT) FLOW_IN=$(2) ECO4_NETS=$(3) ECO4_ROUTE_NAME=$(1) \
	  ECO4_CELLS=$(5) ECO4_BLOCKED=$(ECO4_LAYOUT)/$(1)_blocked.txt ECO4_CONFLICTS=$(ECO4_LAYOUT)/$(1)_held_conflicts.txt \
	      $(ROUTER) flow/eco4_route.tcl > $(ECO4_LAYOUT)/$(1).log 2>&1 && break; \
	  grep -E '^eco4 route:' $(ECO4_LAYOUT)/$(1).log; \
	  if grep -q 'DRT-0073' $(ECO4_LAYOUT)/$(1).log; then \
	    sed -n 's/.*No access point for \([^ ]*\)\/[^/ ]* (.*/\1/p' $(ECO4_LAYOUT)/$(1).log \
	        | sort -u >> $(ECO4_LAYOUT)/$(1)_blocked.txt; \
	  elif grep -q 'eco4 route: [0-9]* violations' $(ECO4_LAYOUT)/$(1).log && \
	       [ -s $(ECO4_LAYOUT)/$(1)_conflicts.txt ]; then \
	    cat $(ECO4_LAYOUT)/$(1)_conflicts.txt >> $(ECO4_LAYOUT)/$(1)_held_conflicts.txt; \
	    echo >> $(ECO4_LAYOUT)/$(1)_held_conflicts.txt; \
	  else \
	    tail -20 $(ECO4_LAYOUT)/$(1).log; exit 1; \
	  fi; \
	  echo "eco4 route: round $$attempt, $$(sort -u $(ECO4_LAYOUT)/$(1)_blocked.txt | grep -c .) cells with pins shut in, $$(sort -u $(ECO4_LAYOUT)/$(1)_held_conflicts.txt | grep -c .) held nets in violations"; \
	  if [ $$attempt = $(lastword $(ECO4_ROUTE_ROUNDS)) ]; then exit 1; fi; \
	done; \
	$(ROUTER_LOG_CHECK) $(ECO4_LAYOUT)/$(1).log && grep -E '^eco4 route:' $(ECO4_LAYOUT)/$(1).log && \
	python3 scripts/splice_nets.py $(2) $(ECO4_LAYOUT)/$(1)_routed.def $(ECO4_LAYOUT)/$(1)_nets.txt $(4)
endef

ECO4_ROUTE_INPUTS = $(ECO4_LAYOUT)/eco4_patched.def $(ECO4_LAYOUT)/eco4_nets.txt $(ECO4_LAYOUT)/eco4_cells.txt \
                    flow/eco4_route.tcl tools/hooks/metal_route.tcl scripts/splice_nets.py

$(ECO4_STAMPS)/route.in: FORCE $(ECO4_LAYOUT)/eco4_patched.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco4_route.tcl" $(ECO4_ROUTE_INPUTS)

$(ECO4_LAYOUT)/eco4_route.def: $(ECO4_STAMPS)/route.in
	@$(call eco4_route,route,$(ECO4_LAYOUT)/eco4_patched.def,$(ECO4_LAYOUT)/eco4_nets.txt,$@,$(ECO4_LAYOUT)/eco4_cells.txt)

# ============================================================================
# Last repairs on the routed database, and their nets routed the same way
# ============================================================================

# Each round times the routed design on its extracted wires and repairs what
# misses with the change's own cells; the nets it touches are routed again
# around the held wiring before the next round times them. A round without a
# repair ends the stage. The repairs may touch every net that the change or
# an earlier round touched.
ECO4_FIX_ROUNDS := 1 2 3

ECO4_FIX_INPUTS = $(ECO4_LAYOUT)/eco4_route.def $(ECO4_LAYOUT)/eco4_cells.txt $(ECO4_LAYOUT)/eco4_nets.txt \
                  $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) flow/eco4_fix.tcl flow/eco4_sizing.tcl \
                  flow/eco4_supplies.tcl flow/eco4_route.tcl flow/settings_1g2.tcl tools/hooks/metal_route.tcl \
                  scripts/splice_nets.py

$(ECO4_STAMPS)/fix.in: FORCE $(ECO4_LAYOUT)/eco4_route.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco4_fix.tcl, rounds $(ECO4_FIX_ROUNDS)" $(ECO4_FIX_INPUTS)

$(ECO4_LAYOUT)/eco4.def: $(ECO4_STAMPS)/fix.in
	@awk 1 $(ECO4_LAYOUT)/eco4_cells.txt > $(ECO4_LAYOUT)/fix_cells.txt; \
	awk 1 $(ECO4_LAYOUT)/eco4_nets.txt > $(ECO4_LAYOUT)/fix_nets.txt; \
	: > $(ECO4_LAYOUT)/fix_released.txt; \
	current=$(ECO4_LAYOUT)/eco4_route.def; \
	for round in $(ECO4_FIX_ROUNDS); do \
	  $(ECO4_ENV) FLOW_IN=$$current ECO4_CELLS=$(ECO4_LAYOUT)/fix_cells.txt ECO4_NETS=$(ECO4_LAYOUT)/fix_nets.txt \
	  ECO4_FIX_NAME=fix$$round \
	      $(ROUTER) flow/eco4_fix.tcl > $(ECO4_LAYOUT)/fix$$round.log 2>&1 || { tail -20 $(ECO4_LAYOUT)/fix$$round.log; exit 1; }; \
	  $(ROUTER_LOG_CHECK) $(ECO4_LAYOUT)/fix$$round.log || exit 1; \
	  grep -E '^(eco4 fix:|slack routed:)' $(ECO4_LAYOUT)/fix$$round.log; \
	  grep -q . $(ECO4_LAYOUT)/fix$${round}_nets.txt || break; \
	  $(call eco4_route,fix$${round}_route,$(ECO4_LAYOUT)/fix$${round}_patched.def,$(ECO4_LAYOUT)/fix$${round}_nets.txt,$(ECO4_LAYOUT)/fix$$round.def,$(ECO4_LAYOUT)/fix$${round}_route_cells.txt) || exit 1; \
	  awk 1 $(ECO4_LAYOUT)/fix$${round}_cells.txt >> $(ECO4_LAYOUT)/fix_cells.txt; \
	  awk 1 $(ECO4_LAYOUT)/fix$${round}_nets.txt >> $(ECO4_LAYOUT)/fix_nets.txt; \
	  awk 1 $(ECO4_LAYOUT)/fix$${round}_route_released.txt >> $(ECO4_LAYOUT)/fix_released.txt; \
	  current=$(ECO4_LAYOUT)/fix$$round.def; \
	done; \
	cp $$current $@
	@awk 1 $(ECO4_LAYOUT)/fix_nets.txt $(ECO4_LAYOUT)/route_released.txt $(ECO4_LAYOUT)/fix_released.txt \
	    | grep . | sort -u > $(ECO4_LAYOUT)/eco4_all_nets.txt
	@grep . $(ECO4_LAYOUT)/fix_cells.txt > $(ECO4_LAYOUT)/eco4_all_cells.txt

# ============================================================================
# Finish: fillers, checks, final DEF and netlist, GDS
# ============================================================================

ECO4_FINISH_INPUTS = $(ECO4_LAYOUT)/eco4.def $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) \
                     flow/eco4_finish.tcl flow/eco4_supplies.tcl flow/settings_1g2.tcl

$(ECO4_STAMPS)/finish.in: FORCE $(ECO4_LAYOUT)/eco4.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco4_finish.tcl" $(ECO4_FINISH_INPUTS)

# The untouched nets must keep release 2.2's wiring exactly
$(ECO4_FINAL)/orillia_dbc.def: $(ECO4_STAMPS)/finish.in scripts/eco_wiring.py scripts/compare_wiring.py
	$(ECO4_ENV) FLOW_IN=$(ECO4_LAYOUT)/eco4.def FLOW_FINAL=$(ECO4_FINAL) \
	    $(ROUTER) flow/eco4_finish.tcl > $(ECO4_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO4_LAYOUT)/finish.log; false)
	$(ROUTER_LOG_CHECK) $(ECO4_LAYOUT)/finish.log
	@grep -E '^(slack final|eco4 final:)' $(ECO4_LAYOUT)/finish.log
	$(ECO4_WIRING) $@ $(ECO4_LAYOUT)/eco4_all_nets.txt > $(ECO4_LAYOUT)/wiring.log || (cat $(ECO4_LAYOUT)/wiring.log; rm -f $@; false)
	@tail -2 $(ECO4_LAYOUT)/wiring.log

$(ECO4_FINAL)/orillia_dbc.gds: $(ECO4_FINAL)/orillia_dbc.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd gds=$@ \
	    > $(ECO4_FINAL)/stream.log 2>&1 || (tail -5 $(ECO4_FINAL)/stream.log; false)
	@tail -1 $(ECO4_FINAL)/stream.log

# ============================================================================
# Wiring against the start
# ============================================================================

# Retired cells and nets, new cells and refilled gaps are the change's own;
# every other cell and every untouched net must be as in release 2.2
ECO4_WIRING = python3 scripts/eco_wiring.py --removed $(ECO4_LAYOUT)/eco4_removed.txt \
              --removed-nets $(ECO4_LAYOUT)/eco4_removed_nets.txt --added $(ECO4_LAYOUT)/eco4_all_cells.txt \
              $(ECO4_START)/orillia_dbc.def

check-wiring-eco4: $(ECO4_FINAL)/orillia_dbc.def
	$(ECO4_WIRING) $< $(ECO4_LAYOUT)/eco4_all_nets.txt

# A copy with one untouched net's wiring moved by a track must fail
check-wiring-eco4-fault: $(ECO4_FINAL)/orillia_dbc.def
	$(ECO4_WIRING) --spoil $(ECO4_LAYOUT)/wiring_fault.def $< $(ECO4_LAYOUT)/eco4_all_nets.txt \
	    > $(ECO4_LAYOUT)/wiring_fault.log 2>&1; \
	status=$$?; rm -f $(ECO4_LAYOUT)/wiring_fault.def; tail -3 $(ECO4_LAYOUT)/wiring_fault.log; \
	if [ $$status -ne 1 ]; then echo "check-wiring-eco4-fault: the spoiled copy passed"; exit 1; fi; \
	echo "check-wiring-eco4-fault: the spoiled copy failed as it must"

# ============================================================================
# Layout picture
# ============================================================================

ECO4_IMAGE_DIR ?= $(ECO4_LAYOUT)

# The nets routed again in yellow (highlight 1), the change's new cells in
# highlight 4 and a cross at each site of a removed cell, drawn at four times
# the pixels of the older pictures and halved in colour, so that the picture
# is wider than 1,600 pixels
layout-image-eco4: $(ECO4_FINAL)/orillia_dbc.def
	@mkdir -p $(ECO4_IMAGE_DIR)
	awk -v OFS='\t' \
	    'FNR == 1 {file++} \
	     file == 1 {print 1, $$1, "net"} \
	     file == 2 {print 4, $$2} \
	     file == 3 {print 0, $$1, "site", "cyan", $$3 / 1000 + 0.2, $$4 / 1000 + 0.135}' \
	    $(ECO4_LAYOUT)/eco4_all_nets.txt $(ECO4_LAYOUT)/eco4_all_cells.txt $(ECO4_LAYOUT)/eco4_removed.txt \
	    > $(ECO4_IMAGE_DIR)/layout_highlight.txt
	IMAGE_DEF=$< IMAGE_PNG=$(ECO4_IMAGE_DIR)/layout_full.png IMAGE_HIGHLIGHT=$(ECO4_IMAGE_DIR)/layout_highlight.txt \
	IMAGE_RESOLUTION=0.0625 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads 2 scripts/layout_image.tcl \
	    > $(ECO4_IMAGE_DIR)/layout_image.log 2>&1 || (tail -5 $(ECO4_IMAGE_DIR)/layout_image.log; false)
	@grep '^layout_image' $(ECO4_IMAGE_DIR)/layout_image.log
	python3 scripts/shrink_png.py --colour $(ECO4_IMAGE_DIR)/layout_full.png doc/layout_eco4.png
