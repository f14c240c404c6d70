# ----------------------------------------------------------------------------
# Makefile : synthesis, layout to GDS, sign-off and their checks
# ----------------------------------------------------------------------------

include tools/tools.mk
include tb/bench.mk
include tb/analyses.mk
include models/model.mk
include scripts/checks.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD      := build/flow
STAMPS     := $(BUILD)/stamps
SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR  := $(BUILD)/equiv

RTL        := $(sort $(wildcard rtl/*.sv))
SDC_FUNC   := constraints/orillia_dbc_func.sdc
SDC_SHIFT  := constraints/orillia_dbc_shift.sdc
NETLIST    := $(SYNTH_DIR)/orillia_dbc.v

LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY    := $(foreach vt,RVT LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

OPENROAD   := openroad -exit -no_init -threads 8

# Grade settings: empty for the 1.0 GHz releases, set by the grade's targets
SYNTH_SETTINGS ?=
FLOW_SETTINGS  ?=
FLOW_INPUTS    ?=
export SYNTH_SETTINGS FLOW_SETTINGS

.PHONY: signoff-1g2 layout-image-1g2
.PHONY: ci ci-flows ci-function ci-function-eco function synth sizing floorplan place cts route eco finish gds signoff signoff-eco1 ci-flow equiv early timing check-floorplan check-floorplan-fault \
        layout-image FORCE

# ============================================================================
# Continuous integration
# ============================================================================

# Three lanes run side by side within the machine's 15 cores: the placement
# flows at their own eight threads, and the function runs at four threads in
# each of two lanes. A lane is a make of its own with one job, so its steps
# keep their order, and its log is printed whole when it ends.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-flows ci-function ci-function-eco

ci-flows:
	$(MAKE) --no-print-directory -j 1 ci-flow equiv early check-floorplan-fault
	$(MAKE) --no-print-directory -j 1 ci-flow-1g2 equiv-1g2 early-1g2
	$(MAKE) --no-print-directory -j 1 ci-flow-eco6 equiv-eco6 early-eco6

ci-function:
	$(MAKE) --no-print-directory -j 1 function function-1g2

ci-function-eco:
	$(MAKE) --no-print-directory -j 1 function-eco6

# Lock, design description, bench and mutants on the RTL, in a folder of their own
function:
	signoff run signoff/orillia_dbc.toml -j 4 --only lock,design,bench,mutants --out build/signoff/function

# ============================================================================
# Content stamps
# ============================================================================

# A stage redoes when its stamp changes, and a stamp changes only with the
# content of its inputs or its command line
$(STAMPS)/%.in: FORCE
	@scripts/stamp.sh $@ "$(COMMAND_$*)" $(INPUTS_$*)

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

INPUTS_synth  = $(RTL) $(SDC_FUNC) tools/synth.tcl $(SYNTH_SETTINGS)
COMMAND_synth = $(SYNTHESIZE)

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.in
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@head -3 $(SYNTH_DIR)/results.rpt | tail -2

# Cell count by unit at each tag count the specification accepts
SIZING_TAGS := 16 32 64

sizing:
	@mkdir -p $(BUILD)/sizing
	@for tags in $(SIZING_TAGS); do \
	    SYNTH_TAGS=$$tags $(SYNTHESIZE_UNITS) $(BUILD)/sizing/tags_$$tags $(SDC_FUNC) $(RTL) \
	        > $(BUILD)/sizing/tags_$$tags.log 2>&1 || exit 1; \
	    echo "TAGS = $$tags"; \
	    python3 scripts/unit_cells.py $(BUILD)/sizing/tags_$$tags/orillia_dbc.v orillia_dbc $(LIBERTY) || exit 1; \
	done

# ============================================================================
# Floorplan: outline, macros, pins, taps, grid, scan flops
# ============================================================================

FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl \
                    flow/grid.tcl flow/scan_swap.tcl flow/columns.tcl
INPUTS_floorplan  = $(NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS) $(FLOW_INPUTS)
COMMAND_floorplan = $(ROUTER) flow/floorplan.tcl

$(STAMPS)/floorplan.in: $(NETLIST)

floorplan: $(LAYOUT_DIR)/floorplan.def

$(LAYOUT_DIR)/floorplan.def: $(STAMPS)/floorplan.in
	@mkdir -p $(LAYOUT_DIR)
	FLOW_OUT=$(LAYOUT_DIR) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC_FUNC) \
	    $(ROUTER) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/floorplan.log; false)
	$(ROUTER_LOG_CHECK) $(LAYOUT_DIR)/floorplan.log
	@grep -E '^(outline|macros|pins|taps|scan|columns):' $(LAYOUT_DIR)/floorplan.log

# ============================================================================
# Placement: global placement, scan stitching, legalization
# ============================================================================

INPUTS_place  = $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/floorplan.odb $(SDC_FUNC) flow/setup.tcl \
                flow/place.tcl flow/scan_stitch.tcl flow/columns.tcl flow/reset_tree.tcl flow/east_drivers.tcl $(FLOW_SETTINGS)
COMMAND_place = $(ROUTER) flow/place.tcl

$(STAMPS)/place.in: $(LAYOUT_DIR)/floorplan.def

place: $(LAYOUT_DIR)/place.def

$(LAYOUT_DIR)/place.def: $(STAMPS)/place.in
	FLOW_OUT=$(LAYOUT_DIR) FLOW_SDC=$(SDC_FUNC) \
	    $(ROUTER) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/place.log; false)
	$(ROUTER_LOG_CHECK) $(LAYOUT_DIR)/place.log
	@grep -E '^(ports:|scan:|Design area|wns|tns)' $(LAYOUT_DIR)/place.log
	@if [ -s $(LAYOUT_DIR)/place_check_setup.rpt ]; then \
	    cat $(LAYOUT_DIR)/place_check_setup.rpt; echo "unconstrained or unclocked paths"; false; fi
	@if grep -v -x -e '.*missing set_input_delay.*' $(LAYOUT_DIR)/place_input_delays.rpt; then \
	    echo "inputs without a delay"; false; fi

# ============================================================================
# Clock trees: both clocks, timing and hold repair at SS and FF, both modes
# ============================================================================

LAYOUT_ENV = FLOW_OUT=$(LAYOUT_DIR) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT)
STAGE_SCRIPTS = flow/setup.tcl flow/scenes.tcl
BUS_SCRIPTS   = flow/bus_nets.tcl tools/hooks/bus_layers.tcl

INPUTS_cts  = $(LAYOUT_DIR)/place.odb $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_SCRIPTS) flow/cts.tcl flow/columns.tcl $(FLOW_SETTINGS)
COMMAND_cts = $(ROUTER) flow/cts.tcl

$(STAMPS)/cts.in: $(LAYOUT_DIR)/place.def

cts: $(LAYOUT_DIR)/cts.def

$(LAYOUT_DIR)/cts.def: $(STAMPS)/cts.in
	$(LAYOUT_ENV) $(ROUTER) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1 || (tail -20 $(LAYOUT_DIR)/cts.log; false)
	$(ROUTER_LOG_CHECK) $(LAYOUT_DIR)/cts.log
	@grep -E '^(clock:|slack cts)' $(LAYOUT_DIR)/cts.log

# ============================================================================
# Routing: global route, repair, detailed route
# ============================================================================

INPUTS_route  = $(LAYOUT_DIR)/cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_SCRIPTS) flow/route.tcl flow/columns.tcl $(BUS_SCRIPTS) $(FLOW_SETTINGS)
COMMAND_route = $(ROUTER) flow/route.tcl

$(STAMPS)/route.in: $(LAYOUT_DIR)/cts.def

route: $(LAYOUT_DIR)/route.def

$(LAYOUT_DIR)/route.def: $(STAMPS)/route.in
	$(LAYOUT_ENV) $(ROUTER) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1 || (tail -20 $(LAYOUT_DIR)/route.log; false)
	$(ROUTER_LOG_CHECK) $(LAYOUT_DIR)/route.log
	@grep -E '^(buses:|route:|slack global)' $(LAYOUT_DIR)/route.log

# ============================================================================
# ECO: last repairs on the routed design
# ============================================================================

INPUTS_eco  = $(LAYOUT_DIR)/route.odb $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_SCRIPTS) flow/eco.tcl flow/delay_trim.tcl flow/bus_drive.tcl flow/bus_lengths.tcl $(BUS_SCRIPTS) $(FLOW_SETTINGS)
COMMAND_eco = $(ROUTER) flow/eco.tcl

$(STAMPS)/eco.in: $(LAYOUT_DIR)/route.def

eco: $(LAYOUT_DIR)/eco.def

$(LAYOUT_DIR)/eco.def: $(STAMPS)/eco.in
	$(LAYOUT_ENV) $(ROUTER) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || (tail -20 $(LAYOUT_DIR)/eco.log; false)
	$(ROUTER_LOG_CHECK) $(LAYOUT_DIR)/eco.log
	@grep -E '^slack (route|eco)' $(LAYOUT_DIR)/eco.log

# ============================================================================
# Finish: filler cells, final DEF and netlist, GDS
# ============================================================================

FINAL_DIR = $(BUILD)/final

# The routed database that the fillers go into: the ECO stage's, unless a
# release adds a stage of its own after it
FINISH_IN     ?= eco

INPUTS_finish  = $(LAYOUT_DIR)/$(FINISH_IN).odb $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_SCRIPTS) flow/finish.tcl $(FLOW_SETTINGS)
COMMAND_finish = $(ROUTER) flow/finish.tcl

$(STAMPS)/finish.in: $(LAYOUT_DIR)/$(FINISH_IN).def

finish: $(FINAL_DIR)/orillia_dbc.def

$(FINAL_DIR)/orillia_dbc.def: $(STAMPS)/finish.in
	$(LAYOUT_ENV) FLOW_IN=$(LAYOUT_DIR)/$(FINISH_IN).odb FLOW_FINAL=$(FINAL_DIR) \
	    $(ROUTER) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 || (tail -20 $(LAYOUT_DIR)/finish.log; false)
	$(ROUTER_LOG_CHECK) $(LAYOUT_DIR)/finish.log
	@grep -E '^slack final' $(LAYOUT_DIR)/finish.log

INPUTS_gds  = $(FINAL_DIR)/orillia_dbc.def scripts/stream_gds.py
COMMAND_gds = klayout -zz -r scripts/stream_gds.py

$(STAMPS)/gds.in: $(FINAL_DIR)/orillia_dbc.def

gds: $(FINAL_DIR)/orillia_dbc.gds

$(FINAL_DIR)/orillia_dbc.gds: $(STAMPS)/gds.in
	klayout -zz -r scripts/stream_gds.py -rd def=$(FINAL_DIR)/orillia_dbc.def -rd gds=$@ \
	    > $(FINAL_DIR)/stream.log 2>&1 || (tail -5 $(FINAL_DIR)/stream.log; false)
	@tail -1 $(FINAL_DIR)/stream.log

# ============================================================================
# ECO 1: release 1.1 on a copy of the released routed database
# ============================================================================

# The RTL, constraints and scripts of release 1.0 stay as they are. The ECO
# starts from a copy of the released database, which sign-off's frozen check
# also compares the result with.
ECO1_DIR    := build/eco1
ECO1_START  := $(ECO1_DIR)/start
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_FINAL  := $(ECO1_DIR)/final
ECO1_ENV     = FLOW_OUT=$(ECO1_LAYOUT) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT)

.PHONY: eco1

eco1: $(ECO1_FINAL)/orillia_dbc.gds

$(ECO1_START)/orillia_dbc.def: $(FINAL_DIR)/orillia_dbc.def
	@mkdir -p $(ECO1_START) $(ECO1_LAYOUT)
	cp $(LAYOUT_DIR)/final.odb $(ECO1_START)/orillia_dbc.odb
	cp $(LAYOUT_DIR)/floorplan.def $(ECO1_LAYOUT)/floorplan.def
	cp $< $@

INPUTS_eco1  = $(ECO1_START)/orillia_dbc.def $(ECO1_START)/orillia_dbc.odb $(SDC_FUNC) $(SDC_SHIFT) \
               $(STAGE_SCRIPTS) flow/eco1.tcl $(BUS_SCRIPTS)
COMMAND_eco1 = $(ROUTER) flow/eco1.tcl

$(STAMPS)/eco1.in: $(ECO1_START)/orillia_dbc.def

$(ECO1_LAYOUT)/eco1.def: $(STAMPS)/eco1.in
	$(ECO1_ENV) FLOW_IN=$(ECO1_START)/orillia_dbc.odb \
	    $(ROUTER) flow/eco1.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/eco1.log; false)
	$(ROUTER_LOG_CHECK) $(ECO1_LAYOUT)/eco1.log
	@grep -E '^(eco1:|slack (start|eco1))' $(ECO1_LAYOUT)/eco1.log

# Fillers, final DEF and netlist by the finish stage of release 1.0
INPUTS_eco1_finish  = $(ECO1_LAYOUT)/eco1.def $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_SCRIPTS) flow/finish.tcl
COMMAND_eco1_finish = $(ROUTER) flow/finish.tcl

$(STAMPS)/eco1_finish.in: $(ECO1_LAYOUT)/eco1.def

$(ECO1_FINAL)/orillia_dbc.def: $(STAMPS)/eco1_finish.in
	$(ECO1_ENV) FLOW_IN=$(ECO1_LAYOUT)/eco1.odb FLOW_FINAL=$(ECO1_FINAL) \
	    $(ROUTER) flow/finish.tcl > $(ECO1_LAYOUT)/finish.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/finish.log; false)
	$(ROUTER_LOG_CHECK) $(ECO1_LAYOUT)/finish.log
	@grep -E '^slack final' $(ECO1_LAYOUT)/finish.log

$(ECO1_FINAL)/orillia_dbc.gds: $(ECO1_FINAL)/orillia_dbc.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd gds=$@ \
	    > $(ECO1_FINAL)/stream.log 2>&1 || (tail -5 $(ECO1_FINAL)/stream.log; false)
	@tail -1 $(ECO1_FINAL)/stream.log

# ============================================================================
# 1.2 GHz grade: the same block with clk at 833 ps, in build/1g2
# ============================================================================

# Every stage of release 1.0's flow, run with the grade's constraints and
# settings into a build folder of its own
GRADE_DIR  := build/1g2
GRADE_SDC  := constraints/orillia_dbc_1g2
GRADE_VARS  = BUILD=$(GRADE_DIR)/flow SDC_FUNC=$(GRADE_SDC)_func.sdc SDC_SHIFT=$(GRADE_SDC)_shift.sdc \
              SYNTH_SETTINGS=tools/synth_1g2.tcl FLOW_SETTINGS=flow/settings_1g2.tcl FLOW_INPUTS=views/orillia_dbc.lef
GRADE_CHECKS  = CHECKS_FLOW=$(GRADE_DIR)/flow CHECKS_DIR=build/checks_1g2 CHECKS_SDC=$(GRADE_SDC)
GRADE_STAGES := synth floorplan place cts route eco finish gds equiv timing check-floorplan

.PHONY: $(addsuffix -1g2,$(GRADE_STAGES))

$(addsuffix -1g2,$(GRADE_STAGES)):
	@$(MAKE) --no-print-directory $(GRADE_VARS) $(@:-1g2=)

# ============================================================================
# Sign-off: every check on the streamed design
# ============================================================================

# Sign-off and the project's checks both run, whichever fails; the target
# fails at the end if either did
define signoff_run
	@status=0; \
	signoff run $(1) -j 8 $(SIGNOFF_ARGS) --out $(2) || status=1; \
	$(MAKE) --no-print-directory -k checks checks-faults $(3) || status=$$((status + 2)); \
	case $$status in \
	  0) echo "sign-off and the project's checks passed" ;; \
	  1) echo "sign-off failed; the project's checks passed" ;; \
	  2) echo "sign-off passed; the project's checks failed" ;; \
	  *) echo "sign-off and the project's checks failed" ;; \
	esac; \
	exit $$(( status != 0 ))
endef

# Release 1.0
signoff: $(FINAL_DIR)/orillia_dbc.gds handoff-1.0
	$(call signoff_run,signoff/orillia_dbc.toml,build/signoff/full,)

# Release 1.1, the ECO on release 1.0, with its checks in a folder of their own
signoff-eco1: $(ECO1_FINAL)/orillia_dbc.gds handoff
	$(call signoff_run,signoff/orillia_dbc_eco1.toml,build/signoff/eco1,CHECKS_FLOW=$(ECO1_DIR) CHECKS_DIR=build/checks_eco1)

# Release 2.0, the 1.2 GHz grade. Its frozen check compares the outline and
# pins with release 1.1's final layout, which is built first.
signoff-1g2: $(ECO1_FINAL)/orillia_dbc.def
	@$(MAKE) --no-print-directory gds-1g2 handoff-1g2
	$(call signoff_run,signoff/orillia_dbc_1g2.toml,build/signoff/1g2,$(GRADE_CHECKS))

# ============================================================================
# Checks
# ============================================================================

# CI: synthesis to global placement, with the floorplan and scan targets
ci-flow: place check-floorplan

check-floorplan: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def
	CHECK_DEF=$(LAYOUT_DIR)/floorplan.def CHECK_STAGE=floorplan $(ROUTER_REPORT) -threads 8 scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_floorplan.log 2>&1 || (grep -E 'FAIL|Error' $(LAYOUT_DIR)/check_floorplan.log; false)
	@grep -E 'CHECK' $(LAYOUT_DIR)/check_floorplan.log
	CHECK_DEF=$(LAYOUT_DIR)/place.def CHECK_STAGE=place $(ROUTER_REPORT) -threads 8 scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_place.log 2>&1 || (grep -E 'FAIL|Error' $(LAYOUT_DIR)/check_place.log; false)
	@grep -E 'CHECK|chain|utilization' $(LAYOUT_DIR)/check_place.log
	SHARE_DEF=$(LAYOUT_DIR)/place.def $(ROUTER_REPORT) -threads 8 scripts/vt_share.tcl > $(LAYOUT_DIR)/vt_share.log 2>&1 \
	    || (tail -3 $(LAYOUT_DIR)/vt_share.log; false)
	@grep -E '^(cells|VT)' $(LAYOUT_DIR)/vt_share.log

# The floorplan check must fail on a layout spoiled on purpose
check-floorplan-fault: $(LAYOUT_DIR)/place.def
	SPOIL_IN=$(LAYOUT_DIR)/place.def SPOIL_OUT=$(LAYOUT_DIR)/spoiled.def \
	    $(ROUTER_REPORT) -threads 8 scripts/spoil_floorplan.tcl > $(LAYOUT_DIR)/spoil.log 2>&1
	@if CHECK_DEF=$(LAYOUT_DIR)/spoiled.def CHECK_STAGE=place $(ROUTER_REPORT) -threads 8 scripts/check_floorplan.tcl \
	    > $(LAYOUT_DIR)/check_spoiled.log 2>&1; then \
	    echo "the floorplan check passed a spoiled layout"; false; \
	else \
	    grep -E 'FAIL' $(LAYOUT_DIR)/check_spoiled.log | grep -v -e '^FAIL: register' -e '^FAIL: cell'; \
	    echo "spoiled layout failed as it must"; \
	fi

# Equivalence of the placed netlist with the RTL
INPUTS_equiv  = $(LAYOUT_DIR)/place.v $(RTL) $(NETLIST) tools/equiv.sh scripts/drop_output.tcl
COMMAND_equiv = $(EQUIVALENCE)

$(STAMPS)/equiv.in: $(LAYOUT_DIR)/place.def

equiv: $(BUILD)/equiv.pass

$(BUILD)/equiv.pass: $(STAMPS)/equiv.in
	@rm -f $@
	$(EQUIVALENCE) $(EQUIV_DIR) $(LAYOUT_DIR)/place.v $(SYNTH_DIR)/stages $(LIBERTY) -- $(RTL)
	@cp $< $@

# Sign-off's early run on the placed design: constraints, exceptions, taps
early: $(LAYOUT_DIR)/place.def
	signoff run signoff/orillia_dbc.toml --early $(LAYOUT_DIR)/place.def

# ============================================================================
# Reports
# ============================================================================

timing: $(LAYOUT_DIR)/place.def
	FLOW_OUT=$(LAYOUT_DIR) FLOW_STAGE=place FLOW_MODE=func FLOW_SDC=$(SDC_FUNC) \
	    $(ROUTER) flow/report_timing.tcl > $(LAYOUT_DIR)/timing_func.log 2>&1 || (tail $(LAYOUT_DIR)/timing_func.log; false)
	FLOW_OUT=$(LAYOUT_DIR) FLOW_STAGE=place FLOW_MODE=shift FLOW_SDC=$(SDC_SHIFT) \
	    $(ROUTER) flow/report_timing.tcl > $(LAYOUT_DIR)/timing_shift.log 2>&1 || (tail $(LAYOUT_DIR)/timing_shift.log; false)
	@grep -h '^timing' $(LAYOUT_DIR)/timing_func.log $(LAYOUT_DIR)/timing_shift.log

# Worst slack of the reset ports at their own clocks' registers, and of their
# retimed copies into the other clock's synchronizer, at SS and FF in each
# mode, with the constraints and into the checks folder of the level named by
# CHECKS_SDC and CHECKS_DIR
RESET_DIR := $(CHECKS_DIR)/resets

report-resets:
	@$(MAKE) --no-print-directory checks-design $(CLOCK_SPEF)
	@mkdir -p $(RESET_DIR)
	@status=0; \
	for corner in SS FF; do for mode in func shift; do \
	  RESET_DEF=$(CHECKS_DEF) RESET_SPEF=$(CLOCK_SPEF) RESET_SDC=$(CHECKS_SDC)_$$mode.sdc \
	  RESET_CORNER=$$corner RESET_MODE=$$mode $(OPENROAD) scripts/reset_paths.tcl \
	    > $(RESET_DIR)/$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^RESET|^reset|Error' $(RESET_DIR)/$${corner}_$$mode.log; \
	done; done; \
	exit $$status

# Setup and hold by path class at SS and FF in each mode, from a routed layout
# and sign-off's parasitics of it. The grade's start is release 1.1's layout
# timed with the grade's constraints.
CLASS_OUT    ?= $(GRADE_DIR)/classes
CLASS_DEF    ?= $(GRADE_DIR)/flow/final/orillia_dbc.def
CLASS_SPEF   ?= build/signoff/1g2/parasitics
CLASS_SDC    ?= $(GRADE_SDC)
CLASS_WINDOW ?= 50

.PHONY: report-classes report-classes-1g2-start

report-classes:
	@mkdir -p $(CLASS_OUT)
	@status=0; \
	for corner in SS FF; do for mode in func shift; do \
	  CLASS_DEF=$(CLASS_DEF) CLASS_SPEF=$(CLASS_SPEF)/$$corner.spef CLASS_SDC=$(CLASS_SDC)_$$mode.sdc \
	  CLASS_CORNER=$$corner CLASS_MODE=$$mode CLASS_WINDOW=$(CLASS_WINDOW) CLASS_OUT=$(CLASS_OUT)/$${corner}_$$mode.txt \
	    $(OPENROAD) scripts/path_classes.tcl > $(CLASS_OUT)/$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^class|Error' $(CLASS_OUT)/$${corner}_$$mode.log; \
	done; done; \
	exit $$status

report-classes-1g2-start:
	@$(MAKE) --no-print-directory report-classes CLASS_DEF=$(ECO1_FINAL)/orillia_dbc.def \
	    CLASS_SPEF=build/signoff/eco1/parasitics CLASS_OUT=$(GRADE_DIR)/classes_start

# The picture in the README, from the current release's layout, halved to a
# small file
layout-image: $(ECO1_FINAL)/orillia_dbc.def
	IMAGE_DEF=$(ECO1_FINAL)/orillia_dbc.def IMAGE_PNG=$(ECO1_LAYOUT)/layout_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_image.tcl > $(ECO1_LAYOUT)/layout_image.log 2>&1
	python3 scripts/shrink_png.py $(ECO1_LAYOUT)/layout_full.png doc/layout.png

# The grade's picture, from its final layout
layout-image-1g2: $(GRADE_DIR)/flow/final/orillia_dbc.def
	IMAGE_DEF=$< IMAGE_PNG=$(GRADE_DIR)/flow/layout/layout_full.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_image.tcl > $(GRADE_DIR)/flow/layout/layout_image.log 2>&1
	python3 scripts/shrink_png.py $(GRADE_DIR)/flow/layout/layout_full.png doc/layout_1g2.png

# ============================================================================
# Hand-off views: GDS, LEF abstract, timing models, netlists, SPEF, SDC
# ============================================================================

# Built from the layout of the current release, the ECO's in build/eco1/final,
# into build/handoff. The abstract and the four timing models are also
# committed as the released views in views/. Release 1.0's views are built
# by handoff-1.0 from build/flow/final and stand in views/release_1_0.
HANDOFF_DIR     ?= build/handoff
HANDOFF_FINAL   ?= $(ECO1_FINAL)
HANDOFF_THREADS := 4
HANDOFF_ENV      = FLOW_THREADS=$(HANDOFF_THREADS) FLOW_OUT=$(HANDOFF_DIR) \
                   HANDOFF_DEF=$(HANDOFF_FINAL)/orillia_dbc.def
HANDOFF_LAYOUT  := $(addprefix $(HANDOFF_DIR)/,orillia_dbc.lef orillia_dbc.spef orillia_dbc.v \
                     orillia_dbc_physical.v orillia_dbc_pg.v orillia_dbc_func.sdc orillia_dbc_shift.sdc)
HANDOFF_CORNERS := ss_func ss_shift ff_func ff_shift
HANDOFF_MODELS  := $(foreach view,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/orillia_dbc_$(view).lib)
VIEWS           := orillia_dbc.lef $(foreach view,$(HANDOFF_CORNERS),orillia_dbc_$(view).lib)

.PHONY: handoff handoff-1.0 views read-views read-views-fault

handoff-1.0:
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_1_0 HANDOFF_FINAL=$(FINAL_DIR)

handoff: $(HANDOFF_DIR)/orillia_dbc.gds $(HANDOFF_LAYOUT) $(HANDOFF_MODELS)
	tools/check_views.sh $(filter-out %.gds,$^)
	@grep -h -E '^(port|insertion)' $(HANDOFF_DIR)/work/handoff.log $(HANDOFF_DIR)/work/model_*.log

$(HANDOFF_DIR)/orillia_dbc.gds: $(HANDOFF_FINAL)/orillia_dbc.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_FINAL)/orillia_dbc.def $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_SCRIPTS) \
                     flow/handoff.tcl flow/handoff_files.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	$(HANDOFF_ENV) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	    $(ROUTER) flow/handoff.tcl > $(HANDOFF_DIR)/work/handoff.log 2>&1 || (tail -20 $(HANDOFF_DIR)/work/handoff.log; false)
	$(ROUTER_LOG_CHECK) $(HANDOFF_DIR)/work/handoff.log
	@grep -E '^(slack handoff|handoff:)' $(HANDOFF_DIR)/work/handoff.log

# One session for each corner and mode, with that corner alone loaded
$(HANDOFF_DIR)/orillia_dbc_%.lib: $(HANDOFF_DIR)/orillia_dbc.spef $(HANDOFF_FINAL)/orillia_dbc.def \
                                  $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_model.tcl flow/handoff_files.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) HANDOFF_MODE=$(word 2,$(subst _, ,$*)) \
	    HANDOFF_SDC=constraints/orillia_dbc_$(word 2,$(subst _, ,$*)).sdc \
	    $(ROUTER) flow/handoff_model.tcl > $(HANDOFF_DIR)/work/model_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/work/model_$*.log; false)
	$(ROUTER_LOG_CHECK) $(HANDOFF_DIR)/work/model_$*.log
	@grep -E '^model' $(HANDOFF_DIR)/work/model_$*.log

# The released views, copied from a release build
views: handoff
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS)) views/

# Each timing model with the abstract, read back in a session of its own and
# timed in a small top against the port budgets with propagated clocks. The
# block's own slack at the same ports comes from its routed layout with the
# hand-off parasitics, from which the models were written, and each model's
# margin must lie within the tolerance of it.
READ_VIEWS_DIR   ?= views
READ_VIEWS_OUT   ?= build/read_views
READ_VIEWS_FINAL ?= $(HANDOFF_FINAL)
READ_VIEWS_SPEF  ?= $(HANDOFF_DIR)/orillia_dbc.spef
READ_VIEWS_PORTS := hc_req_valid fab_req_valid apb_psel apb_prdata[0]
READ_VIEWS_BLOCK := $(foreach view,$(HANDOFF_CORNERS),$(READ_VIEWS_OUT)/block/$(view).txt)
VIEWS_OPENROAD   := openroad -exit -no_init -threads $(HANDOFF_THREADS)

# Abstract, model, corner and mode, output folder
define read_views
	VIEWS_LEF=$(1) VIEWS_LIB=$(2) VIEWS_CORNER=$(word 1,$(subst _, ,$(3))) VIEWS_MODE=$(word 2,$(subst _, ,$(3))) \
	VIEWS_BLOCK=$(READ_VIEWS_OUT)/block/$(3).txt VIEWS_OUT=$(4) $(ROUTER_REPORT) -threads $(HANDOFF_THREADS) scripts/read_views.tcl
endef

READ_VIEWS_HEADER := printf '%-4s %-6s %-14s %-4s %6s %9s %9s  %-5s %9s %9s %6s  %s\n' \
                       Corner Mode Port Dir Budget Setup Hold Check Block Apart Limit Verdict

.PHONY: read-views-1.0 read-views-driver-fault

read-views: $(READ_VIEWS_BLOCK)
	@status=0; \
	$(foreach view,$(HANDOFF_CORNERS), \
	  rm -rf $(READ_VIEWS_OUT)/$(view); \
	  $(call read_views,$(READ_VIEWS_DIR)/orillia_dbc.lef,$(READ_VIEWS_DIR)/orillia_dbc_$(view).lib,$(view),$(READ_VIEWS_OUT)/$(view)) \
	    > $(READ_VIEWS_OUT)/$(view).log 2>&1 || status=1; \
	  grep -E '^(views|pins|FAIL|READ)' $(READ_VIEWS_OUT)/$(view).log;) \
	$(READ_VIEWS_HEADER); \
	cat $(foreach view,$(HANDOFF_CORNERS),$(READ_VIEWS_OUT)/$(view)/ports.txt); \
	exit $$status

# Release 1.0's views against its own layout and parasitics
read-views-1.0:
	@$(MAKE) --no-print-directory read-views READ_VIEWS_DIR=views/release_1_0 READ_VIEWS_FINAL=$(FINAL_DIR) \
	    READ_VIEWS_SPEF=build/handoff_1_0/orillia_dbc.spef READ_VIEWS_OUT=$(READ_VIEWS_OUT)/release_1_0

# The block's own slack, redone when the layout, parasitics, constraints or
# script change. A SPEF of another layout only warns, so its warnings fail.
$(READ_VIEWS_BLOCK:.txt=.in): $(READ_VIEWS_OUT)/block/%.in: FORCE
	@scripts/stamp.sh $@ "$(READ_VIEWS_PORTS)" $(READ_VIEWS_FINAL)/orillia_dbc.def $(READ_VIEWS_SPEF) \
	    $(SDC_FUNC) $(SDC_SHIFT) scripts/port_slack.tcl

$(READ_VIEWS_BLOCK): $(READ_VIEWS_OUT)/block/%.txt: $(READ_VIEWS_OUT)/block/%.in
	SLACK_DEF=$(READ_VIEWS_FINAL)/orillia_dbc.def SLACK_SPEF=$(READ_VIEWS_SPEF) \
	SLACK_SDC=constraints/orillia_dbc_$(word 2,$(subst _, ,$*)).sdc SLACK_CORNER=$(word 1,$(subst _, ,$*)) \
	SLACK_PORTS="$(READ_VIEWS_PORTS)" SLACK_OUT=$@.part \
	    $(VIEWS_OPENROAD) scripts/port_slack.tcl > $(@D)/$*.log 2>&1 || (tail -5 $(@D)/$*.log; false)
	@if grep -E 'STA-(1648|1650)' $(@D)/$*.log | head -3 | grep .; then \
	    echo "FAIL: $(READ_VIEWS_SPEF) is not the parasitics of $(READ_VIEWS_FINAL)/orillia_dbc.def"; false; fi
	@mv $@.part $@

# An abstract that lost the pin hc_req_valid must fail
read-views-fault:
	@mkdir -p $(READ_VIEWS_OUT)/fault
	sed '/^  PIN hc_req_valid$$/,/^  END hc_req_valid$$/d' $(READ_VIEWS_DIR)/orillia_dbc.lef \
	    > $(READ_VIEWS_OUT)/fault/orillia_dbc.lef
	@if $(call read_views,$(READ_VIEWS_OUT)/fault/orillia_dbc.lef,$(READ_VIEWS_DIR)/orillia_dbc_ss_func.lib,ss_func,$(READ_VIEWS_OUT)/fault) \
	    > $(READ_VIEWS_OUT)/fault/read.log 2>&1; then \
	    echo "the read-back passed an abstract without hc_req_valid"; false; \
	elif grep -q '^FAIL: pin hc_req_valid is in the Liberty but not in the LEF' $(READ_VIEWS_OUT)/fault/read.log; then \
	    grep -E '^(FAIL|READ)' $(READ_VIEWS_OUT)/fault/read.log; echo "abstract without a pin failed as it must"; \
	else \
	    tail -n 12 $(READ_VIEWS_OUT)/fault/read.log; echo "the read-back failed for another reason"; false; \
	fi

# A model whose arcs count the clock port's driving cell must fail the
# comparison on fab_req_valid. The router's writer leaves the driving cells
# out whether the SDC holds them or not, so OpenROAD's writer, which counts
# them, writes the SS functional model with them kept.
DRIVER_FAULT_DIR := $(READ_VIEWS_OUT)/fault/driver

read-views-driver-fault: $(READ_VIEWS_OUT)/block/ss_func.txt
	@rm -rf $(DRIVER_FAULT_DIR)
	@mkdir -p $(DRIVER_FAULT_DIR)/work $(DRIVER_FAULT_DIR)/flow
	ln -s $(abspath $(READ_VIEWS_SPEF)) $(DRIVER_FAULT_DIR)/orillia_dbc.spef
	cp flow/handoff_files.tcl $(DRIVER_FAULT_DIR)/flow/
	sed 's/-not -regexp $$lines {^\\s\*set_driving_cell\\s}/-not -regexp $$lines {^$$}/' flow/handoff_model.tcl \
	    > $(DRIVER_FAULT_DIR)/flow/handoff_model.tcl
	@if cmp -s flow/handoff_model.tcl $(DRIVER_FAULT_DIR)/flow/handoff_model.tcl; then \
	    echo "the copy of flow/handoff_model.tcl still drops the driving cells"; false; fi
	FLOW_THREADS=$(HANDOFF_THREADS) FLOW_OUT=$(DRIVER_FAULT_DIR) HANDOFF_DEF=$(READ_VIEWS_FINAL)/orillia_dbc.def \
	HANDOFF_CORNER=ss HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FUNC) \
	    $(VIEWS_OPENROAD) $(DRIVER_FAULT_DIR)/flow/handoff_model.tcl > $(DRIVER_FAULT_DIR)/work/model.log 2>&1 \
	    || (tail -20 $(DRIVER_FAULT_DIR)/work/model.log; false)
	@grep -E '^model' $(DRIVER_FAULT_DIR)/work/model.log
	@if $(call read_views,$(READ_VIEWS_DIR)/orillia_dbc.lef,$(DRIVER_FAULT_DIR)/orillia_dbc_ss_func.lib,ss_func,$(DRIVER_FAULT_DIR)/read) \
	    > $(DRIVER_FAULT_DIR)/read.log 2>&1; then \
	    grep -E '^(FAIL|READ)' $(DRIVER_FAULT_DIR)/read.log; \
	    echo "the read-back passed a model that counts the clock driver"; false; \
	elif grep -q '^FAIL: fab_req_valid setup at ss func: ' $(DRIVER_FAULT_DIR)/read.log; then \
	    grep -E '^(FAIL|READ)' $(DRIVER_FAULT_DIR)/read.log; \
	    echo "model that counts the clock driver failed as it must"; \
	else \
	    tail -n 12 $(DRIVER_FAULT_DIR)/read.log; echo "the read-back failed for another reason"; false; \
	fi

# ============================================================================
# 1.2 GHz grade: bench, CI and hand-off views
# ============================================================================

include scripts/function_1g2.mk
include flow/views_1g2.mk

# ============================================================================
# Release 2.5: the grade's flow on the RTL with the patches of releases 2.1
# to 2.5, in build/eco6
# ============================================================================

# Releases 2.1 to 2.3 were ECOs on the routed database of the release before
# them, and release 2.4 a run of the grade's flow. Release 2.5 is a new run
# of that flow, which needs none of those layouts but their RTL, model and
# testbench patches, so their flows and benches stand in flow/ and scripts/
# outside this build.
include scripts/eco6_sources.mk
include flow/eco6.mk
include scripts/eco6_function.mk
