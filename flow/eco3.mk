# ----------------------------------------------------------------------------
# eco3.mk : release 2.2 metal-only ECO on release 2.1's routed database
# ----------------------------------------------------------------------------

# Release 2.1's layout stays as it is. The ECO starts from copies of its
# routed database and final DEF, which sign-off's frozen check also compares
# the result with, and changes connections and wires only.
ECO3_START   := $(ECO3_DIR)/start
ECO3_LAYOUT  := $(ECO3_DIR)/layout
ECO3_FINAL   := $(ECO3_DIR)/final
ECO3_STAMPS  := $(ECO3_DIR)/stamps
ECO3_THREADS ?= 6

ECO3_ENV      = FLOW_THREADS=$(ECO3_THREADS) FLOW_OUT=$(ECO3_LAYOUT) FLOW_SDC=$(GRADE_SDC)_func.sdc \
                FLOW_SDC_SHIFT=$(GRADE_SDC)_shift.sdc FLOW_SETTINGS=flow/settings_1g2.tcl

.PHONY: eco3 check-wiring-eco3 check-wiring-eco3-fault layout-image-eco3

eco3: $(ECO3_FINAL)/orillia_dbc.gds

# ============================================================================
# Start: release 2.1's layout, built by its own targets
# ============================================================================

$(ECO3_STAMPS)/start.in: FORCE
	@$(MAKE) --no-print-directory eco2
	@scripts/stamp.sh $@ "copy of release 2.1's layout" $(ECO2_LAYOUT)/final.odb \
	    $(ECO2_FINAL)/orillia_dbc.def $(ECO2_LAYOUT)/floorplan.def $(ECO2_NETLIST) $(ECO2_FINAL)/orillia_dbc.v

$(ECO3_START)/orillia_dbc.def: $(ECO3_STAMPS)/start.in
	@mkdir -p $(ECO3_START) $(ECO3_LAYOUT)
	cp $(ECO2_LAYOUT)/final.odb $(ECO3_START)/orillia_dbc.odb
	cp $(ECO2_NETLIST) $(ECO3_START)/orillia_dbc_synth.v
	cp $(ECO2_FINAL)/orillia_dbc.v $(ECO3_START)/orillia_dbc_final.v
	cp $(ECO2_LAYOUT)/floorplan.def $(ECO3_LAYOUT)/floorplan.def
	cp $(ECO2_FINAL)/orillia_dbc.def $@

# ============================================================================
# Mapping onto spare cells and connections
# ============================================================================

ECO3_EDIT_INPUTS = $(ECO3_START)/orillia_dbc.def $(ECO3_START)/orillia_dbc.odb $(ECO3_START)/orillia_dbc_synth.v \
                   $(ECO3_NETLIST) $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) flow/eco3.tcl \
                   scripts/eco3_map.py scripts/eco_edits.py flow/settings_1g2.tcl $(BUS_SCRIPTS)

$(ECO3_STAMPS)/eco3.in: FORCE $(ECO3_START)/orillia_dbc.def $(ECO3_NETLIST)
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco3.tcl" $(ECO3_EDIT_INPUTS)

$(ECO3_LAYOUT)/eco3_patched.def: $(ECO3_STAMPS)/eco3.in
	$(ECO3_ENV) FLOW_IN=$(ECO3_START)/orillia_dbc.odb ECO3_START_NETLIST=$(ECO3_START)/orillia_dbc_synth.v \
	ECO3_NETLIST=$(ECO3_NETLIST) \
	    $(ROUTER) flow/eco3.tcl > $(ECO3_LAYOUT)/eco3.log 2>&1 || (tail -20 $(ECO3_LAYOUT)/eco3.log; false)
	$(ROUTER_LOG_CHECK) $(ECO3_LAYOUT)/eco3.log
	@grep -E '^eco3:' $(ECO3_LAYOUT)/eco3.log

# ============================================================================
# Routing of the touched nets around the held wiring
# ============================================================================

ECO3_ROUTE_INPUTS = $(ECO3_LAYOUT)/eco3_patched.def $(ECO3_LAYOUT)/eco3_nets.txt flow/eco3_route.tcl \
                    tools/hooks/metal_route.tcl \
                    scripts/splice_nets.py

$(ECO3_STAMPS)/route.in: FORCE $(ECO3_LAYOUT)/eco3_patched.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco3_route.tcl" $(ECO3_ROUTE_INPUTS)

$(ECO3_LAYOUT)/eco3.def: $(ECO3_STAMPS)/route.in
	FLOW_THREADS=$(ECO3_THREADS) FLOW_OUT=$(ECO3_LAYOUT) FLOW_IN=$(ECO3_LAYOUT)/eco3_patched.def \
	ECO3_NETS=$(ECO3_LAYOUT)/eco3_nets.txt \
	    $(ROUTER) flow/eco3_route.tcl > $(ECO3_LAYOUT)/route.log 2>&1 || (tail -20 $(ECO3_LAYOUT)/route.log; false)
	$(ROUTER_LOG_CHECK) $(ECO3_LAYOUT)/route.log
	@grep -E '^eco3 route:' $(ECO3_LAYOUT)/route.log
	python3 scripts/splice_nets.py $(ECO3_LAYOUT)/eco3_patched.def $(ECO3_LAYOUT)/eco3_routed.def \
	    $(ECO3_LAYOUT)/eco3_nets.txt $@

# ============================================================================
# Finish: checks, timing, final DEF and netlist, GDS
# ============================================================================

ECO3_FINISH_INPUTS = $(ECO3_LAYOUT)/eco3.def $(ECO3_LAYOUT)/eco3_endpoints.txt $(GRADE_SDC)_func.sdc \
                     $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) flow/eco3_finish.tcl flow/settings_1g2.tcl \
                     scripts/compare_wiring.py

$(ECO3_STAMPS)/finish.in: FORCE $(ECO3_LAYOUT)/eco3.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco3_finish.tcl" $(ECO3_FINISH_INPUTS)

# The final DEF is the spliced one as it stands, so that every other net
# keeps its text, and it must keep their wiring exactly as release 2.1 had it
$(ECO3_FINAL)/orillia_dbc.def: $(ECO3_STAMPS)/finish.in
	$(ECO3_ENV) FLOW_IN=$(ECO3_LAYOUT)/eco3.def FLOW_FINAL=$(ECO3_FINAL) \
	ECO3_ENDPOINTS=$(ECO3_LAYOUT)/eco3_endpoints.txt \
	    $(ROUTER) flow/eco3_finish.tcl > $(ECO3_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO3_LAYOUT)/finish.log; false)
	$(ROUTER_LOG_CHECK) $(ECO3_LAYOUT)/finish.log
	@grep -E '^(slack eco3|eco3 final:)' $(ECO3_LAYOUT)/finish.log
	cp $(ECO3_LAYOUT)/eco3.def $@
	python3 scripts/compare_wiring.py $(ECO3_START)/orillia_dbc.def $@ $(ECO3_LAYOUT)/eco3_nets.txt \
	    > $(ECO3_LAYOUT)/wiring.log || (cat $(ECO3_LAYOUT)/wiring.log; rm -f $@; false)
	@tail -2 $(ECO3_LAYOUT)/wiring.log

$(ECO3_FINAL)/orillia_dbc.gds: $(ECO3_FINAL)/orillia_dbc.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd gds=$@ \
	    > $(ECO3_FINAL)/stream.log 2>&1 || (tail -5 $(ECO3_FINAL)/stream.log; false)
	@tail -1 $(ECO3_FINAL)/stream.log

# ============================================================================
# Wiring against the start
# ============================================================================

check-wiring-eco3: $(ECO3_FINAL)/orillia_dbc.def
	python3 scripts/compare_wiring.py $(ECO3_START)/orillia_dbc.def $< $(ECO3_LAYOUT)/eco3_nets.txt

# A copy with one untouched net's wiring moved by a track must fail
check-wiring-eco3-fault: $(ECO3_FINAL)/orillia_dbc.def
	python3 scripts/compare_wiring.py --spoil $(ECO3_LAYOUT)/wiring_fault.def $(ECO3_START)/orillia_dbc.def $< \
	    $(ECO3_LAYOUT)/eco3_nets.txt > $(ECO3_LAYOUT)/wiring_fault.log 2>&1; \
	status=$$?; rm -f $(ECO3_LAYOUT)/wiring_fault.def; tail -3 $(ECO3_LAYOUT)/wiring_fault.log; \
	if [ $$status -ne 1 ]; then echo "check-wiring-eco3-fault: the spoiled copy passed"; exit 1; fi; \
	echo "check-wiring-eco3-fault: the spoiled copy failed as it must"

# ============================================================================
# Layout picture
# ============================================================================

ECO3_IMAGE_DIR ?= $(ECO3_LAYOUT)

# The spare cells in use ringed (highlight 4), the nets routed again (1) and
# the unused spare cells (2), from the mapping report, the net list and the
# final DEF, halved in colour so that the three stay apart
layout-image-eco3: $(ECO3_FINAL)/orillia_dbc.def
	@mkdir -p $(ECO3_IMAGE_DIR)
	awk -v OFS='\t' \
	    'FNR == 1 {file++} \
	     file == 1 && /^spare cells used/ {used = 1} \
	     file == 1 && /^repeaters/ {used = 0} \
	     file == 1 && used && /^  spare_/ {taken[$$1] = 1; print 4, $$1, "mark"} \
	     file == 2 {print 1, $$1, "net"} \
	     file == 3 && /^COMPONENTS/ {inside = 1} \
	     file == 3 && /^END COMPONENTS/ {inside = 0} \
	     inside && $$1 == "-" && $$2 ~ /^spare_/ && !($$2 in taken) {print 2, $$2}' \
	    $(ECO3_LAYOUT)/eco3_map.rpt $(ECO3_LAYOUT)/eco3_nets.txt $< > $(ECO3_IMAGE_DIR)/layout_highlight.txt
	IMAGE_DEF=$< IMAGE_PNG=$(ECO3_IMAGE_DIR)/layout_full.png IMAGE_HIGHLIGHT=$(ECO3_IMAGE_DIR)/layout_highlight.txt \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads 2 scripts/layout_image.tcl \
	    > $(ECO3_IMAGE_DIR)/layout_image.log 2>&1 || (tail -5 $(ECO3_IMAGE_DIR)/layout_image.log; false)
	@grep '^layout_image' $(ECO3_IMAGE_DIR)/layout_image.log
	python3 scripts/shrink_png.py --colour $(ECO3_IMAGE_DIR)/layout_full.png doc/layout_eco3.png
