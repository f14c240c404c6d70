# ----------------------------------------------------------------------------
# eco2.mk : release 2.1 ECO on release 2.0's routed database
# ----------------------------------------------------------------------------

# Release 2.0's RTL, constraints, scripts and layout stay as they are. The
# ECO starts from copies of its routed database and final DEF, which
# sign-off's frozen check also compares the result with, and edits them
# toward the synthesis of the patched RTL (synth-eco2).
ECO2_START   := build/eco2/start
ECO2_LAYOUT  := build/eco2/layout
ECO2_FINAL   := build/eco2/final
ECO2_STAMPS  := build/eco2/stamps
ECO2_THREADS ?= 6

ECO2_RELEASE := $(GRADE_DIR)/flow
ECO2_ENV      = FLOW_THREADS=$(ECO2_THREADS) FLOW_OUT=$(ECO2_LAYOUT) FLOW_SDC=$(GRADE_SDC)_func.sdc \
                FLOW_SDC_SHIFT=$(GRADE_SDC)_shift.sdc FLOW_SETTINGS=flow/settings_1g2.tcl

.PHONY: eco2 layout-image-eco2

eco2: $(ECO2_FINAL)/orillia_dbc.gds

# ============================================================================
# Start: release 2.0's layout, built by its own targets
# ============================================================================

$(ECO2_STAMPS)/start.in: FORCE
	@$(MAKE) --no-print-directory gds-1g2
	@scripts/stamp.sh $@ "copy of release 2.0's layout" $(ECO2_RELEASE)/layout/final.odb \
	    $(ECO2_RELEASE)/final/orillia_dbc.def $(ECO2_RELEASE)/layout/floorplan.def $(ECO2_RELEASE)/synth/orillia_dbc.v

$(ECO2_START)/orillia_dbc.def: $(ECO2_STAMPS)/start.in
	@mkdir -p $(ECO2_START) $(ECO2_LAYOUT)
	cp $(ECO2_RELEASE)/layout/final.odb $(ECO2_START)/orillia_dbc.odb
	cp $(ECO2_RELEASE)/synth/orillia_dbc.v $(ECO2_START)/orillia_dbc_synth.v
	cp $(ECO2_RELEASE)/layout/floorplan.def $(ECO2_LAYOUT)/floorplan.def
	cp $(ECO2_RELEASE)/final/orillia_dbc.def $@

# ============================================================================
# Edits, placement, repair and routing
# ============================================================================

ECO2_EDIT_INPUTS = $(ECO2_START)/orillia_dbc.def $(ECO2_START)/orillia_dbc.odb $(ECO2_START)/orillia_dbc_synth.v \
              $(ECO2_NETLIST) $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) flow/eco2.tcl \
              scripts/eco_edits.py flow/settings_1g2.tcl $(BUS_SCRIPTS) $(wildcard flow/spare_cells.tcl)

$(ECO2_STAMPS)/eco2.in: FORCE $(ECO2_START)/orillia_dbc.def $(ECO2_NETLIST)
	@scripts/stamp.sh $@ "$(ROUTER) flow/eco2.tcl" $(ECO2_EDIT_INPUTS)

$(ECO2_LAYOUT)/eco2.def: $(ECO2_STAMPS)/eco2.in
	$(ECO2_ENV) FLOW_IN=$(ECO2_START)/orillia_dbc.odb ECO2_START_NETLIST=$(ECO2_START)/orillia_dbc_synth.v \
	ECO2_NETLIST=$(ECO2_NETLIST) \
	    $(ROUTER) flow/eco2.tcl > $(ECO2_LAYOUT)/eco2.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/eco2.log; false)
	$(ROUTER_LOG_CHECK) $(ECO2_LAYOUT)/eco2.log
	@grep -E '^(eco2:|slack (start|eco2))' $(ECO2_LAYOUT)/eco2.log

# ============================================================================
# Finish: fillers, final DEF and netlist, GDS
# ============================================================================

ECO2_FINISH_INPUTS = $(ECO2_LAYOUT)/eco2.def $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(STAGE_SCRIPTS) \
                     flow/finish.tcl flow/settings_1g2.tcl

$(ECO2_STAMPS)/finish.in: FORCE $(ECO2_LAYOUT)/eco2.def
	@scripts/stamp.sh $@ "$(ROUTER) flow/finish.tcl" $(ECO2_FINISH_INPUTS)

$(ECO2_FINAL)/orillia_dbc.def: $(ECO2_STAMPS)/finish.in
	$(ECO2_ENV) FLOW_IN=$(ECO2_LAYOUT)/eco2.odb FLOW_FINAL=$(ECO2_FINAL) \
	    $(ROUTER) flow/finish.tcl > $(ECO2_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/finish.log; false)
	$(ROUTER_LOG_CHECK) $(ECO2_LAYOUT)/finish.log
	@grep -E '^slack final' $(ECO2_LAYOUT)/finish.log

$(ECO2_FINAL)/orillia_dbc.gds: $(ECO2_FINAL)/orillia_dbc.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd gds=$@ \
	    > $(ECO2_FINAL)/stream.log 2>&1 || (tail -5 $(ECO2_FINAL)/stream.log; false)
	@tail -1 $(ECO2_FINAL)/stream.log

# ============================================================================
# Layout picture
# ============================================================================

# The ECO's cells in the first highlight colour and the spare groups in the
# second, over the macros and register columns, halved like the release
# pictures
layout-image-eco2: $(ECO2_FINAL)/orillia_dbc.def
	awk -F'\t' '{print ($$1 == "spare" ? 2 : 1) "\t" $$2}' $(ECO2_LAYOUT)/eco2_cells.txt > $(ECO2_LAYOUT)/layout_highlight.txt
	IMAGE_DEF=$< IMAGE_PNG=$(ECO2_LAYOUT)/layout_full.png IMAGE_HIGHLIGHT=$(ECO2_LAYOUT)/layout_highlight.txt \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads 4 scripts/layout_image.tcl \
	    > $(ECO2_LAYOUT)/layout_image.log 2>&1 || (tail -5 $(ECO2_LAYOUT)/layout_image.log; false)
	@grep '^layout_image' $(ECO2_LAYOUT)/layout_image.log
	python3 scripts/shrink_png.py $(ECO2_LAYOUT)/layout_full.png doc/layout_eco2.png
