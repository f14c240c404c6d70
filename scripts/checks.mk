# ----------------------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off
# ----------------------------------------------------------------------------
# Included by the Makefile, or run from the project root as
# make -f scripts/checks.mk checks. Each check reads a copy of the final
# design, taken once at the start of a run, so that every figure of one run
# comes from one layout even while the flow writes a new one.

include tools/checks_tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_FLOW     ?= build/flow
CHECKS_DIR      := build/checks
CHECKS_THREADS  := 4
CHECKS_DESIGN   := $(CHECKS_DIR)/design
CHECKS_DEF      := $(CHECKS_DESIGN)/orillia_dbc.def
CHECKS_NETLIST  := $(CHECKS_DESIGN)/orillia_dbc.v
CHECKS_OPENROAD := openroad -exit -no_init

# The constraints of each mode are CHECKS_SDC_func.sdc and _shift.sdc. A
# speed grade is named by what their prefix adds to the releases' (1g2 for
# orillia_dbc_1g2), and the releases have no grade.
CHECKS_SDC   ?= constraints/orillia_dbc
CHECKS_GRADE ?= $(patsubst orillia_dbc_%,%,$(filter orillia_dbc_%,$(notdir $(CHECKS_SDC))))

# The release layout of the hold check's fault runs: release 1.0's for the
# releases, and release 1.1's for a grade, which starts from that layout and
# replaces it in the chip. An ECO on the grade names release 2.0's
# (build/1g2/flow/final). All have their hold repaired for the ideal edge.
RELEASE_FINAL  ?= $(if $(CHECKS_GRADE),build/eco1/final,build/flow/final)
CHECKS_RELEASE := $(CHECKS_DESIGN)/release.def

# The four-state run simulates the RTL in CHECKS_RTL, and with CHECKS_GATES
# set the final netlist as well. CHECKS_SPARES adds the spare-cell report of
# a layout that has spare cells.
CHECKS_RTL    ?= rtl
CHECKS_GATES  ?=
CHECKS_SPARES ?=

# A grade's list adds the reset report at the grade's period
CHECKS_LIST  := check-scan check-reset-x check-clocks check-hold-edges check-buses check-vt check-utilization check-layout \
                $(if $(CHECKS_GRADE),check-resets) $(if $(CHECKS_GATES),check-reset-x-gates) \
                $(if $(CHECKS_SPARES),check-spares)
CHECKS_FAULT := check-scan-fault check-reset-x-fault check-clocks-fault check-hold-edges-fault check-buses-fault \
                $(if $(CHECKS_GRADE),check-resets-fault) $(if $(CHECKS_GATES),check-reset-x-gates-fault) \
                $(if $(CHECKS_SPARES),check-spares-fault check-spare-flops-fault)

.PHONY: checks checks-faults checks-design checks-force check-resets check-resets-fault check-reset-x-gates \
        check-reset-x-gates-fault $(CHECKS_LIST) $(CHECKS_FAULT)

# ============================================================================
# All checks
# ============================================================================

# Every check runs even when one before it fails; the summary gives each
# verdict and run time
define checks_run
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).txt
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) checks-design
	@status=0; \
	for target in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) CHECKS_FROZEN=1 $$target; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-22s %-5s %5d s\n' $$target $$verdict $$(( $$(date +%s) - start )) >> $(CHECKS_DIR)/$(1).txt; \
	done; \
	echo; cat $(CHECKS_DIR)/$(1).txt; \
	exit $$status
endef

checks:
	$(call checks_run,summary,$(CHECKS_LIST))

checks-faults:
	$(call checks_run,fault_summary,$(CHECKS_FAULT))

# ============================================================================
# Copy of the final design
# ============================================================================

# Rewritten only when the flow's file differs, so that a new layout redoes
# the reports and an unchanged one keeps them. Within a run the copy is
# frozen.
checks-force:

CHECKS_REFRESH := $(if $(CHECKS_FROZEN),,checks-force)

checks-design: $(CHECKS_DEF) $(CHECKS_NETLIST) $(CHECKS_DESIGN)/floorplan.def $(CHECKS_RELEASE)
	@cd $(CHECKS_DESIGN) && sha256sum orillia_dbc.def orillia_dbc.v floorplan.def > inputs.sha256
	@ls -l --time-style=+%Y-%m-%dT%H:%M $(CHECKS_FLOW)/final/orillia_dbc.def | awk '{print "design: final DEF of " $$6}'
	@cut -c1-16,65- $(CHECKS_DESIGN)/inputs.sha256 | sed 's/^/design: /'
	@sha256sum $(CHECKS_RELEASE) | cut -c1-16 | sed 's|^|release: $(RELEASE_FINAL)/orillia_dbc.def, |'

$(CHECKS_DESIGN)/orillia_dbc.%: $(CHECKS_REFRESH)
	@mkdir -p $(@D)
	@test -f $(CHECKS_FLOW)/final/orillia_dbc.$* || { echo "checks: $(CHECKS_FLOW)/final/orillia_dbc.$* is missing"; exit 1; }
	@cmp -s $(CHECKS_FLOW)/final/orillia_dbc.$* $@ || cp $(CHECKS_FLOW)/final/orillia_dbc.$* $@

$(CHECKS_DESIGN)/floorplan.def: $(CHECKS_REFRESH)
	@mkdir -p $(@D)
	@test -f $(CHECKS_FLOW)/layout/floorplan.def || { echo "checks: $(CHECKS_FLOW)/layout/floorplan.def is missing"; exit 1; }
	@cmp -s $(CHECKS_FLOW)/layout/floorplan.def $@ || cp $(CHECKS_FLOW)/layout/floorplan.def $@

# A released layout that a fault run times, copied like the design, since a
# rule on the flow's own file would have make build that release again
$(CHECKS_RELEASE): $(CHECKS_REFRESH)
	@mkdir -p $(@D)
	@test -f $(RELEASE_FINAL)/orillia_dbc.def || { echo "checks: $(RELEASE_FINAL)/orillia_dbc.def is missing"; exit 1; }
	@cmp -s $(RELEASE_FINAL)/orillia_dbc.def $@ || cp $(RELEASE_FINAL)/orillia_dbc.def $@

# ============================================================================
# Scan shift on the final netlist
# ============================================================================

SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_MODELS  := $(SCAN_DIR)/models/cells.v $(SCAN_DIR)/models/clock_gates.v
SCAN_SOURCES := $(SCAN_MODELS) sim/icg_cell.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv
SCAN_BENCH   := scripts/scan_shift_tb.sv scripts/dbc_ports.svh

$(SCAN_MODELS) &: tools/cell_models.sh
	@mkdir -p $(SCAN_DIR)/models
	tools/cell_models.sh $(SCAN_DIR)/models > $(SCAN_DIR)/models.log 2>&1 || (tail -n 5 $(SCAN_DIR)/models.log; false)

# Chain lengths and polarity from the netlist, and the copy with a broken chain
$(SCAN_DIR)/chains.args $(SCAN_DIR)/broken.v &: $(CHECKS_NETLIST) scripts/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(CHECKS_NETLIST) $(SCAN_DIR)/chains.args $(SCAN_DIR)/broken.v \
	    > $(SCAN_DIR)/chains.log 2>&1 || (cat $(SCAN_DIR)/chains.log; false)
	@cat $(SCAN_DIR)/chains.log

define scan_build
	@rm -rf $(SCAN_DIR)/$(1)
	$(CHECKS_SCAN_BUILD) -j $(CHECKS_THREADS) \
	    --top-module scan_shift_tb -Iscripts \
	    --Mdir $(SCAN_DIR)/$(1) -o scan_shift $(SCAN_SOURCES) $(2) scripts/scan_shift_tb.sv \
	    > $(SCAN_DIR)/$(1)_build.log 2>&1 || (grep -m 10 '%Error' $(SCAN_DIR)/$(1)_build.log; false)
endef

$(SCAN_DIR)/good/scan_shift: $(CHECKS_NETLIST) $(SCAN_SOURCES) $(SCAN_BENCH)
	$(call scan_build,good,$(CHECKS_NETLIST))

$(SCAN_DIR)/broken/scan_shift: $(SCAN_DIR)/broken.v $(SCAN_SOURCES) $(SCAN_BENCH)
	$(call scan_build,broken,$(SCAN_DIR)/broken.v)

check-scan: $(SCAN_DIR)/good/scan_shift $(SCAN_DIR)/chains.args
	$< $$(cat $(SCAN_DIR)/chains.args) $(CHECKS_SCAN_START) > $(SCAN_DIR)/good.log 2>&1 \
	    || (grep -v '^- ' $(SCAN_DIR)/good.log | tail -n 12; false)
	@grep -E '^(chain|SCAN)' $(SCAN_DIR)/good.log

# Two flops of chain 3 swap their scan inputs: the chain loses ten flops
check-scan-fault: $(SCAN_DIR)/broken/scan_shift $(SCAN_DIR)/chains.args
	@if $< $$(cat $(SCAN_DIR)/chains.args) $(CHECKS_SCAN_START) > $(SCAN_DIR)/broken.log 2>&1; then \
	    echo "the scan check passed a broken chain"; false; \
	elif grep -q '^SCAN FAIL: 1 of 8 chains' $(SCAN_DIR)/broken.log && \
	     grep -qE '^chain 3: [0-9]+ flops, [1-9][0-9]* of' $(SCAN_DIR)/broken.log; then \
	    grep -E '^(chain 3|SCAN)' $(SCAN_DIR)/broken.log; echo "broken chain failed as it must"; \
	else \
	    grep -v '^- ' $(SCAN_DIR)/broken.log | tail -n 12; echo "the scan check failed for another reason"; false; \
	fi

# ============================================================================
# Four-state run of the RTL after reset
# ============================================================================

RESET_X_DIR   := $(CHECKS_DIR)/reset_x
RESET_MODELS  := sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv sim/icg_cell.sv
RESET_X_TB    := $(RESET_X_DIR)/bench/reset_x_tb.sv
RESET_BENCH   := $(RESET_X_TB) -Iscripts --top reset_x_tb

# A copy of the bench runs clk at the period of the functional constraints
# and holds rst_n for the clk edges that its minimum length of 40 ns spans at
# the least: 40 at 1,000 ps, as the bench stands, and 48 at 833 ps
$(RESET_X_TB): scripts/reset_x_tb.sv $(CHECKS_SDC)_func.sdc
	@mkdir -p $(@D)
	@period=$$(awk '$$1 == "create_clock" && $$3 == "clk" { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' \
	    $(CHECKS_SDC)_func.sdc); \
	case "$$period" in ''|*[!0-9]*) echo "checks: no clk period in ps in $(CHECKS_SDC)_func.sdc"; exit 1 ;; esac; \
	half=$$(awk -v period=$$period 'BEGIN { print period / 2000 }'); \
	edges=$$(( 40000 / period )); \
	sed -e "s/^\(  localparam real CLK_HALF *= \)0\.5;/\1$$half;/" \
	    -e "s/^\(  localparam int  RESET_CLKS *= \)40;/\1$$edges;/" $< > $@.part; \
	grep -q "^  localparam real CLK_HALF *= $$half;" $@.part && grep -q "^  localparam int  RESET_CLKS *= $$edges;" $@.part \
	    || { echo "checks: the clock and reset lines of $< were not found"; exit 1; }; \
	echo "four-state bench: clk $$period ps, rst_n held for $$edges clk edges"
	@mv $@.part $@

RESET_X_RTL := $(sort $(wildcard $(CHECKS_RTL)/*.sv))

check-reset-x: $(RESET_X_TB)
	@test -n "$(RESET_X_RTL)" || { echo "checks: no RTL in $(CHECKS_RTL)"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	$(CHECKS_FOUR_STATE) $(RESET_MODELS) $(RESET_X_RTL) $(RESET_BENCH) > $(RESET_X_DIR)/good.log 2>&1 \
	    || (grep -E 'unknown in [1-9]|RESET-X|rror' $(RESET_X_DIR)/good.log | head -n 20; false)
	@grep -E '^(resets|RESET-X)' $(RESET_X_DIR)/good.log

# The write-wait register of the APB side loses its reset
check-reset-x-fault: $(RESET_X_TB)
	@mkdir -p $(RESET_X_DIR)
	scripts/reset_fault.sh rtl $(CHECKS_RTL) $(RESET_X_DIR)/fault_rtl
	@if $(CHECKS_FOUR_STATE) $(RESET_MODELS) $(RESET_X_DIR)/fault_rtl/*.sv $(RESET_BENCH) \
	    > $(RESET_X_DIR)/fault.log 2>&1; then \
	    echo "the four-state check passed an unreset register"; false; \
	elif grep -qE '^apb_pready: unknown in [1-9]' $(RESET_X_DIR)/fault.log; then \
	    grep -E '^apb_pready: unknown|RESET-X FAIL' $(RESET_X_DIR)/fault.log; echo "unreset register failed as it must"; \
	else \
	    tail -n 12 $(RESET_X_DIR)/fault.log; echo "the four-state check failed for another reason"; false; \
	fi

# ============================================================================
# Four-state run of the final netlist after reset
# ============================================================================

# The kit's cell models come for RVT alone, so the LVT and SLVT cells get
# renamed copies of them
RESET_GATES_DIR   := $(RESET_X_DIR)/gates
RESET_KIT_MODELS  := $(foreach vt,R L SL,$(RESET_GATES_DIR)/models/cells_$(vt).v)
RESET_GATE_MODELS := $(RESET_KIT_MODELS) sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv
RESET_GATE_BENCH  := $(RESET_BENCH) +netlist +signatures

$(RESET_KIT_MODELS) &: scripts/kit_models.sh
	scripts/kit_models.sh $(RESET_GATES_DIR)/models

# A control output that is unknown in four states fails, unless
# scripts/reset_x_pessimism.txt lists it with the X-pessimism traced in the
# netlist as its cause (a line of the output's name and the cause). Two-state
# runs from registers and memories at 0, at 1 and at three random starts
# must then give it the same values, and the list of unknown outputs names
# what drives each.
RESET_LISTED := $(wildcard scripts/reset_x_pessimism.txt)
RESET_STARTS := zeros ones random1 random2 random3
reset_start   = $(if $(filter zeros,$(1)),0,$(if $(filter ones,$(1)),1,random:$(patsubst random%,%,$(1))))
reset_starts  = $(foreach start,$(RESET_STARTS),$(RESET_GATES_DIR)/$(1)/start_$(start).log)

$(RESET_GATES_DIR)/good/four_state.log: $(CHECKS_NETLIST) $(RESET_X_TB) $(RESET_GATE_MODELS) tools/checks_tools.mk
	@mkdir -p $(@D)
	-$(CHECKS_FOUR_STATE_GATES) $(RESET_GATE_MODELS) $(CHECKS_NETLIST) $(RESET_GATE_BENCH) > $@.part 2>&1
	@mv $@.part $@

$(RESET_GATES_DIR)/good/start_%.log: $(CHECKS_NETLIST) $(RESET_X_TB) $(RESET_GATE_MODELS) tools/checks_tools.mk
	@mkdir -p $(@D)
	@-$(call checks_two_state,$(call reset_start,$*)) $(RESET_GATE_MODELS) $(CHECKS_NETLIST) $(RESET_GATE_BENCH) \
	    > $@.part 2>&1
	@mv $@.part $@

$(RESET_GATES_DIR)/fault/orillia_dbc.v: $(CHECKS_NETLIST) scripts/reset_fault.sh
	@mkdir -p $(@D)
	scripts/reset_fault.sh netlist $< $@ > $(@D)/diff.log || (cat $(@D)/diff.log; false)
	@cat $(@D)/diff.log

$(RESET_GATES_DIR)/fault/four_state.log: $(RESET_GATES_DIR)/fault/orillia_dbc.v $(RESET_X_TB) $(RESET_GATE_MODELS) \
                                         tools/checks_tools.mk
	-$(CHECKS_FOUR_STATE_GATES) $(RESET_GATE_MODELS) $< $(RESET_GATE_BENCH) > $@.part 2>&1
	@mv $@.part $@

$(RESET_GATES_DIR)/fault/start_%.log: $(RESET_GATES_DIR)/fault/orillia_dbc.v $(RESET_X_TB) $(RESET_GATE_MODELS) \
                                      tools/checks_tools.mk
	@-$(call checks_two_state,$(call reset_start,$*)) $(RESET_GATE_MODELS) $< $(RESET_GATE_BENCH) > $@.part 2>&1
	@mv $@.part $@

# The four-state run takes the checks' threads and goes first, then the
# starts run one thread each. $(1) is good or fault, $(2) the netlist.
define reset_gate_runs
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(RESET_GATES_DIR)/$(1)/four_state.log
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -k -j $(CHECKS_THREADS) $(call reset_starts,$(1))
	@grep -E '^resets' $(RESET_GATES_DIR)/$(1)/four_state.log || true
	@status=0; python3 scripts/reset_x_unknowns.py $(if $(RESET_LISTED),--listed $(RESET_LISTED)) $(2) \
	    $(RESET_GATES_DIR)/$(1)/four_state.log $(call reset_starts,$(1)) > $(RESET_GATES_DIR)/$(1)/unknowns.txt || status=1; \
	cat $(RESET_GATES_DIR)/$(1)/unknowns.txt; \
	echo $$status > $(RESET_GATES_DIR)/$(1)/status
endef

check-reset-x-gates: $(RESET_X_TB) $(RESET_GATE_MODELS) $(CHECKS_NETLIST)
	$(call reset_gate_runs,good,$(CHECKS_NETLIST))
	@test "$$(cat $(RESET_GATES_DIR)/good/status)" = 0

# The netlist's write-wait register keeps the value it starts with, which
# must show at apb_pready and differ between the starts
check-reset-x-gates-fault: $(RESET_X_TB) $(RESET_GATE_MODELS) $(RESET_GATES_DIR)/fault/orillia_dbc.v
	$(call reset_gate_runs,fault,$(RESET_GATES_DIR)/fault/orillia_dbc.v)
	@list=$(RESET_GATES_DIR)/fault/unknowns.txt; \
	if [ "$$(cat $(RESET_GATES_DIR)/fault/status)" = 0 ]; then \
	    echo "the four-state check passed a register that keeps its start value"; false; \
	elif grep -qE '^apb_pready +yes +[1-9][0-9]* +[0-9]+ +[2-9] value sets' $$list && grep -q '^RESET-X GATES FAIL: [0-9]* of' $$list; then \
	    echo "register that keeps its start value failed as it must"; \
	else \
	    echo "the four-state check failed for another reason"; false; \
	fi

# ============================================================================
# Clock skew, insertion delay and tree slew at each corner and mode
# ============================================================================

CLOCK_DIR     := $(CHECKS_DIR)/clocks
CLOCK_SPEF    := $(CLOCK_DIR)/orillia_dbc.spef
CLOCK_CORNERS := SS TT FF
CLOCK_MODES   := func shift
CLOCK_ROWS    := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/$(corner)_$(mode).row))

$(CLOCK_SPEF): $(CHECKS_DEF) scripts/final_spef.tcl
	@mkdir -p $(CLOCK_DIR)
	SPEF_DEF=$(CHECKS_DEF) SPEF_OUT=$@.part $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/final_spef.tcl \
	    > $(CLOCK_DIR)/spef.log 2>&1 || (tail -n 5 $(CLOCK_DIR)/spef.log; false)
	@mv $@.part $@

# One session for each corner and mode, four at a time
$(CLOCK_DIR)/%.row: $(CLOCK_SPEF) $(CHECKS_DEF) scripts/clock_report.tcl $(wildcard constraints/*.sdc)
	@rm -f $@
	CLOCK_DEF=$(CHECKS_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(word 1,$(subst _, ,$*)) \
	    CLOCK_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SDC=$(CHECKS_SDC)_$(word 2,$(subst _, ,$*)).sdc \
	    CLOCK_OUT=$@.part $(CHECKS_OPENROAD) -threads 1 scripts/clock_report.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	    || (grep -E 'CLOCK FAIL|Error' $(CLOCK_DIR)/$*.log; false)
	@mv $@.part $@

check-clocks: $(CLOCK_SPEF)
	@status=0; $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -k -j $(CHECKS_THREADS) $(CLOCK_ROWS) || status=1; \
	{ printf '%-6s %-6s %-5s %6s %8s %8s %8s %8s %8s %8s %6s %8s %8s %5s\n' Corner Mode Clock Sinks \
	      "Ins min" "Ins mean" "Ins max" Spread "Setup sk" "Hold sk" "Tree" "Slew" "Margin" "Over"; \
	  for row in $(CLOCK_ROWS); do \
	    if [ -f $$row ]; then cat $$row; else echo "$$(basename $$row .row): no figures"; status=1; fi; \
	  done; } > $(CLOCK_DIR)/clock_report.txt; \
	grep -h '^slew limit' $(CLOCK_DIR)/*_func.log $(CLOCK_DIR)/*_shift.log | sort -u; \
	cat $(CLOCK_DIR)/clock_report.txt; \
	exit $$status

# A clock-path slew limit below the tree's slews, added to a copy of the
# functional SDC, must fail at the typical corner
check-clocks-fault: $(CLOCK_SPEF)
	@mkdir -p $(CLOCK_DIR)/fault
	@{ cat $(CHECKS_SDC)_func.sdc; echo; echo 'set_max_transition 15 -clock_path [all_clocks]'; } \
	    > $(CLOCK_DIR)/fault/orillia_dbc_func.sdc
	@if CLOCK_DEF=$(CHECKS_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=TT CLOCK_MODE=func \
	    CLOCK_SDC=$(CLOCK_DIR)/fault/orillia_dbc_func.sdc CLOCK_OUT=$(CLOCK_DIR)/fault/TT_func.row \
	    $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/clock_report.tcl > $(CLOCK_DIR)/fault/TT_func.log 2>&1; then \
	    echo "the clock report passed a tree over its slew limit"; false; \
	elif grep -q 'limits clock-path slew to 15 ps' $(CLOCK_DIR)/fault/TT_func.log && \
	     grep -q 'over 15.0 ps' $(CLOCK_DIR)/fault/TT_func.log; then \
	    grep -E '^slew limit|^CLOCK FAIL' $(CLOCK_DIR)/fault/TT_func.log | head -n 4; echo "slew over the limit failed as it must"; \
	else \
	    grep -E 'CLOCK|Error' $(CLOCK_DIR)/fault/TT_func.log; echo "the clock report failed for another reason"; false; \
	fi

# Hold from an ideal edge to the port driver
EDGE_DIR   := $(CHECKS_DIR)/hold_edges
EDGE_ROWS  := $(foreach corner,FF SS,$(foreach mode,$(CLOCK_MODES),$(foreach kind,driver ideal,$(EDGE_DIR)/$(corner)_$(mode)_$(kind).row)))
EDGE_LOGS  := $(EDGE_ROWS:.row=.log)
EDGE_INPUT := scripts/hold_edges.tcl $(wildcard constraints/*.sdc)

# A session keeps its rows when it fails, so that the ideal edge is timed
# beside a failing driver; the verdict is read from its log
define edge_session
	@rm -f $(7)/$(1)_$(2)_$(3).row $(7)/$(1)_$(2)_$(3).row.part
	EDGE_DEF=$(4) EDGE_SPEF=$(5) EDGE_SDC=$(6) EDGE_CORNER=$(1) EDGE_MODE=$(2) EDGE_KIND=$(3) \
	    EDGE_PORTS=$(7)/$(1)_$(2).ports EDGE_OUT=$(7)/$(1)_$(2)_$(3).row.part \
	    $(CHECKS_OPENROAD) -threads 1 scripts/hold_edges.tcl > $(7)/$(1)_$(2)_$(3).log 2>&1 \
	    || grep -E '^HOLD FAIL|Error' $(7)/$(1)_$(2)_$(3).log | head -n 8
	@mv $(7)/$(1)_$(2)_$(3).row.part $(7)/$(1)_$(2)_$(3).row
endef

edge_corner = $(word 1,$(subst _, ,$(1)))
edge_mode   = $(word 2,$(subst _, ,$(1)))

$(EDGE_DIR)/%_driver.row: $(CLOCK_SPEF) $(CHECKS_DEF) $(EDGE_INPUT)
	@mkdir -p $(EDGE_DIR)
	$(call edge_session,$(call edge_corner,$*),$(call edge_mode,$*),driver,$(CHECKS_DEF),$(CLOCK_SPEF),$(CHECKS_SDC)_$(call edge_mode,$*).sdc,$(EDGE_DIR))

$(EDGE_DIR)/%_ideal.row: $(EDGE_DIR)/%_driver.row $(CLOCK_SPEF) $(CHECKS_DEF) $(EDGE_INPUT)
	$(call edge_session,$(call edge_corner,$*),$(call edge_mode,$*),ideal,$(CHECKS_DEF),$(CLOCK_SPEF),$(CHECKS_SDC)_$(call edge_mode,$*).sdc,$(EDGE_DIR))

# Fails on a session that did not pass, a missing row, a slack that is not a
# number and a negative hold
check-hold-edges: $(CLOCK_SPEF)
	@status=0; $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -k -j $(CHECKS_THREADS) $(EDGE_ROWS) || status=1; \
	{ printf '%-6s %-6s %-10s %6s %6s  %-6s %-5s %8s  %s\n' Corner Mode Edge "clk" "pclk" Check Clock Slack Endpoint; \
	  for row in $(EDGE_ROWS); do \
	    if [ -f $$row ]; then cat $$row; else echo "$$(basename $$row .row): no figures"; status=1; fi; \
	  done; } > $(EDGE_DIR)/hold_edges.txt; \
	for log in $(EDGE_LOGS); do \
	  grep -q '^HOLD PASS' $$log 2>/dev/null || { echo "$$(basename $$log .log): no pass"; status=1; }; \
	done; \
	awk 'NR > 1 && ($$8 !~ /^[+-][0-9]+\.[0-9]$$/ || ($$6 == "hold" && $$8 < 0)) { print "hold edges: " $$0; bad = 1 } \
	     END { exit bad }' $(EDGE_DIR)/hold_edges.txt || status=1; \
	grep -h '^register files' $(EDGE_LOGS) 2>/dev/null; \
	echo "transition at the clock ports in ps, slack in ps"; \
	cat $(EDGE_DIR)/hold_edges.txt; \
	exit $$status

# The release layout, timed with an ideal edge, the mode's constraints and
# 11 ps more hold uncertainty than they give, must fail at its worst clk
# path. Its driver session, which gives the other inputs' slews, keeps the
# constraints as they are.
EDGE_FAULT_DIR := $(EDGE_DIR)/fault
EDGE_FAULT_END := $(strip $(if $(filter build/1g2/flow/final,$(RELEASE_FINAL)), \
                    u_dma.u_tags.entry[51][27]$$_DFFE_PP_/SI, \
                    u_ring.u_in_walker.dequeue_pointer[18]$$_DFFE_PP_/SI))
EDGE_FAULTS    := check-hold-edges-fault-ideal check-hold-edges-fault-macros check-hold-edges-fault-gates

.PHONY: $(EDGE_FAULTS)

$(EDGE_FAULT_DIR)/orillia_dbc.spef: $(CHECKS_RELEASE) scripts/final_spef.tcl
	@mkdir -p $(EDGE_FAULT_DIR)
	SPEF_DEF=$< SPEF_OUT=$@.part $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/final_spef.tcl \
	    > $(EDGE_FAULT_DIR)/spef.log 2>&1 || (tail -n 5 $(EDGE_FAULT_DIR)/spef.log; false)
	@mv $@.part $@

check-hold-edges-fault: $(EDGE_FAULT_DIR)/orillia_dbc.spef
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -k -j $(CHECKS_THREADS) -O $(EDGE_FAULTS)

check-hold-edges-fault-ideal: $(EDGE_FAULT_DIR)/orillia_dbc.spef $(EDGE_INPUT)
	@{ cat $(CHECKS_SDC)_func.sdc; echo; echo 'set_clock_uncertainty -hold 19 [all_clocks]'; } \
	    > $(EDGE_FAULT_DIR)/orillia_dbc_func.sdc
	$(call edge_session,FF,func,driver,$(CHECKS_RELEASE),$<,$(CHECKS_SDC)_func.sdc,$(EDGE_FAULT_DIR))
	@rm -f $(EDGE_FAULT_DIR)/FF_func_ideal.row
	@log=$(EDGE_FAULT_DIR)/FF_func_ideal.log; \
	if EDGE_DEF=$(CHECKS_RELEASE) EDGE_SPEF=$< EDGE_SDC=$(EDGE_FAULT_DIR)/orillia_dbc_func.sdc \
	    EDGE_CORNER=FF EDGE_MODE=func EDGE_KIND=ideal EDGE_PORTS=$(EDGE_FAULT_DIR)/FF_func.ports \
	    EDGE_OUT=$(EDGE_FAULT_DIR)/FF_func_ideal.row $(CHECKS_OPENROAD) -threads 1 scripts/hold_edges.tcl > $$log 2>&1; then \
	    echo "the hold check passed a layout short of hold at the ideal edge"; false; \
	elif grep -F 'FF func ideal: hold slack -' $$log | grep -qF 'at $(EDGE_FAULT_END)' && \
	     ! grep '^HOLD FAIL' $$log | grep -v -e 'hold slack -' -e 'problem(s) at' | grep -q .; then \
	    grep -E '^(row: FF +func +ideal|HOLD FAIL)' $$log; echo "hold short at the ideal edge failed as it must"; \
	else \
	    grep -E '^HOLD|Error' $$log; echo "the hold check failed for another reason"; false; \
	fi

# In shift the register files are timed through their open clock gates. With
# 22 ps more hold uncertainty at their clock pins, about 2 ps more than their
# worst hold in shift on either release layout (+20.3 ps), the check must
# fail at a register-file input. A copy of the constraints that holds every
# gate's enable at 1 leaves their clock pins without an edge, which must fail
# as well.
EDGE_MACRO_HOLD   := 30
EDGE_MACRO_CLOCKS := [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "is_clock"]
EDGE_GATE_ENABLES := [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]

# Name, line added to the shift constraints, grep pattern of the failure
# that must be found, other failures allowed beside it, message
define edge_shift_fault
	@mkdir -p $(EDGE_FAULT_DIR)/$(1)
	@{ cat $(CHECKS_SDC)_shift.sdc; echo; echo '$(2)'; } > $(EDGE_FAULT_DIR)/$(1)/orillia_dbc_shift.sdc
	@log=$(EDGE_FAULT_DIR)/$(1)/FF_shift_driver.log; \
	if EDGE_DEF=$(CHECKS_RELEASE) EDGE_SPEF=$(EDGE_FAULT_DIR)/orillia_dbc.spef \
	    EDGE_SDC=$(EDGE_FAULT_DIR)/$(1)/orillia_dbc_shift.sdc EDGE_CORNER=FF EDGE_MODE=shift EDGE_KIND=driver \
	    EDGE_PORTS=$(EDGE_FAULT_DIR)/$(1)/FF_shift.ports EDGE_OUT=$(EDGE_FAULT_DIR)/$(1)/FF_shift_driver.row \
	    $(CHECKS_OPENROAD) -threads 1 scripts/hold_edges.tcl > $$log 2>&1; then \
	    echo "the hold check passed a $(5)"; false; \
	elif grep '^HOLD FAIL: FF shift BUFx2: ' $$log | grep -q '$(3)' && \
	     ! grep '^HOLD FAIL' $$log | grep -v -e '$(3)' -e '$(4)' -e 'problem(s) at' | grep -q .; then \
	    grep -E '^(register files|HOLD FAIL)' $$log; echo "$(5) failed as it must"; \
	else \
	    grep -E '^HOLD|Error' $$log; echo "the hold check failed for another reason"; false; \
	fi
endef

check-hold-edges-fault-macros: $(EDGE_FAULT_DIR)/orillia_dbc.spef $(EDGE_INPUT)
	$(call edge_shift_fault,macros,set_clock_uncertainty -hold $(EDGE_MACRO_HOLD) $(EDGE_MACRO_CLOCKS),hold slack -[0-9.]* ps at u_[a-z]*\.u_ram[0-9]*\.u_macro/,hold slack -[0-9.]* ps at u_[a-z]*\.u_ram[0-9]*\.u_macro/,register file short of hold in shift)

check-hold-edges-fault-gates: $(EDGE_FAULT_DIR)/orillia_dbc.spef $(EDGE_INPUT)
	$(call edge_shift_fault,gates,set_case_analysis 1 $(EDGE_GATE_ENABLES),register-file clock pins without a clock edge,register-file inputs without a hold check,register file without a clock edge in shift)

# ============================================================================
# Reset ports at their own clocks
# ============================================================================

# Setup and hold of both reset ports and their retimed copies at SS and FF in
# each mode, with the period of the constraints. A session keeps its report
# when it fails, and the verdict is read from its log.
RESET_REPORT_DIR  := $(CHECKS_DIR)/resets
RESET_REPORT_LOGS := $(foreach corner,SS FF,$(foreach mode,$(CLOCK_MODES),$(RESET_REPORT_DIR)/$(corner)_$(mode).log))

$(RESET_REPORT_DIR)/%.log: $(CLOCK_SPEF) $(CHECKS_DEF) scripts/reset_paths.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	-RESET_DEF=$(CHECKS_DEF) RESET_SPEF=$(CLOCK_SPEF) RESET_SDC=$(CHECKS_SDC)_$(word 2,$(subst _, ,$*)).sdc \
	    RESET_CORNER=$(word 1,$(subst _, ,$*)) RESET_MODE=$(word 2,$(subst _, ,$*)) \
	    $(CHECKS_OPENROAD) -threads 1 scripts/reset_paths.tcl > $@.part 2>&1
	@mv $@.part $@

check-resets: $(CLOCK_SPEF)
	@status=0; $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -k -j $(CHECKS_THREADS) $(RESET_REPORT_LOGS) || status=1; \
	for log in $(RESET_REPORT_LOGS); do \
	  grep -E '^RESET|^reset|Error' $$log 2>/dev/null || echo "$$(basename $$log .log): no report"; \
	  grep -q '^RESET PASS' $$log 2>/dev/null || status=1; \
	done; \
	exit $$status

# With rst_n arriving a whole clk period after its reference edge, a copy of
# the functional constraints leaves the reset no time inside the block on any
# layout. The report must fail at SS on the setup row of rst_n alone.
RESET_FAULT_DIR := $(RESET_REPORT_DIR)/fault

check-resets-fault: $(CLOCK_SPEF)
	@mkdir -p $(RESET_FAULT_DIR)
	@period=$$(awk '$$1 == "create_clock" && $$3 == "clk" { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' \
	    $(CHECKS_SDC)_func.sdc); \
	case "$$period" in ''|*[!0-9]*) echo "checks: no clk period in ps in $(CHECKS_SDC)_func.sdc"; exit 1 ;; esac; \
	{ cat $(CHECKS_SDC)_func.sdc; echo; echo "set_input_delay {*}\$$core_clock -max $$period [get_ports rst_n]"; } \
	    > $(RESET_FAULT_DIR)/orillia_dbc_func.sdc
	@log=$(RESET_FAULT_DIR)/SS_func.log; \
	if RESET_DEF=$(CHECKS_DEF) RESET_SPEF=$(CLOCK_SPEF) RESET_SDC=$(RESET_FAULT_DIR)/orillia_dbc_func.sdc \
	    RESET_CORNER=SS RESET_MODE=func $(CHECKS_OPENROAD) -threads 1 scripts/reset_paths.tcl > $$log 2>&1; then \
	    echo "the reset report passed a reset with no time left"; false; \
	elif grep -qE '^reset func +SS rst_n to clk registers +max +-[0-9.]+ ps' $$log && grep -q '^RESET FAIL: 1 rows' $$log; then \
	    grep -E '^reset func +SS rst_n|^RESET' $$log; echo "late reset failed as it must"; \
	else \
	    grep -E '^RESET|^reset|Error' $$log; echo "the reset report failed for another reason"; false; \
	fi

# ============================================================================
# Host-path buses against the bus plan
# ============================================================================

# The grade goes to the report and the spoils in BUS_GRADE, empty for the
# releases, so that a grade's segments are held to its own bus plan
BUS_DIR    := $(CHECKS_DIR)/buses
BUS_TIMING := BUS_SPEF=$(CLOCK_SPEF) BUS_SDC=$(CHECKS_SDC)_func.sdc BUS_GRADE=$(CHECKS_GRADE)

check-buses: $(CHECKS_DEF) $(CLOCK_SPEF)
	@mkdir -p $(BUS_DIR)
	@status=0; BUS_DEF=$(CHECKS_DEF) $(BUS_TIMING) $(CHECKS_OPENROAD) -threads 1 scripts/bus_report.tcl \
	    > $(BUS_DIR)/report.log 2>&1 || status=1; \
	sed -n '/^core /,$$p' $(BUS_DIR)/report.log | grep -v '^DEPART' > $(BUS_DIR)/bus_report.txt; \
	cat $(BUS_DIR)/bus_report.txt; \
	exit $$status

# A merge register moved out of the centre column must be named, and so must
# a bus net whose inverter is made too weak for its length
check-buses-fault: $(CHECKS_DEF) $(CLOCK_SPEF)
	@mkdir -p $(BUS_DIR)
	BUS_GRADE=$(CHECKS_GRADE) SPOIL_IN=$(CHECKS_DEF) SPOIL_OUT=$(BUS_DIR)/spoiled.def \
	    $(CHECKS_ROUTER) -threads 1 scripts/spoil_buses.tcl \
	    > $(BUS_DIR)/spoil.log 2>&1 || (tail -n 5 $(BUS_DIR)/spoil.log; false)
	@if BUS_DEF=$(BUS_DIR)/spoiled.def $(BUS_TIMING) $(CHECKS_OPENROAD) -threads 1 scripts/bus_report.tcl \
	    > $(BUS_DIR)/spoiled.log 2>&1; then \
	    echo "the bus report passed a register outside its column"; false; \
	elif grep -qF 'u_req.merge_data[5] lies outside the centre column' $(BUS_DIR)/spoiled.log; then \
	    grep -F 'u_req.merge_data[5]' $(BUS_DIR)/spoiled.log; echo "moved register failed as it must"; \
	else \
	    grep -E 'BUS|Error' $(BUS_DIR)/spoiled.log; echo "the bus report failed for another reason"; false; \
	fi
	BUS_GRADE=$(CHECKS_GRADE) SPOIL_IN=$(CHECKS_DEF) SPOIL_OUT=$(BUS_DIR)/weak.def SPOIL_KIND=weak \
	    $(CHECKS_ROUTER) -threads 1 scripts/spoil_buses.tcl > $(BUS_DIR)/weak_spoil.log 2>&1 || (tail -n 5 $(BUS_DIR)/weak_spoil.log; false)
	@net=$$(sed -n 's/^spoiled: .* drives \([^ ]*\), .*/\1/p' $(BUS_DIR)/weak_spoil.log); \
	test -n "$$net" || { echo "the weak-driver spoil named no net"; exit 1; }; \
	if BUS_DEF=$(BUS_DIR)/weak.def $(BUS_TIMING) $(CHECKS_OPENROAD) -threads 1 scripts/bus_report.tcl \
	    > $(BUS_DIR)/weak.log 2>&1; then \
	    echo "the bus report passed a net over its longest unrepeated length"; false; \
	elif grep -F "($$net:" $(BUS_DIR)/weak.log | grep -qF 'over the longest unrepeated length'; then \
	    grep -F "($$net:" $(BUS_DIR)/weak.log; echo "weak driver failed as it must"; \
	else \
	    grep -E 'BUS|Error' $(BUS_DIR)/weak.log; echo "the bus report failed for another reason"; false; \
	fi

# ============================================================================
# SLVT share of the final design, starting utilization of the floorplan
# ============================================================================

check-vt: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_DIR)
	SHARE_DEF=$(CHECKS_DEF) $(CHECKS_ROUTER) -threads 1 scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1 \
	    || (grep -E 'VT|vt_share|Error' $(CHECKS_DIR)/vt_share.log; false)
	@grep -E '^(cells|VT)' $(CHECKS_DIR)/vt_share.log

check-utilization: $(CHECKS_DESIGN)/floorplan.def
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECKS_DESIGN)/floorplan.def CHECK_STAGE=floorplan $(CHECKS_ROUTER) -threads 1 scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/utilization.log 2>&1 || (grep -E 'FAIL|Error' $(CHECKS_DIR)/utilization.log; false)
	@grep -E '^(utilization|CHECK)' $(CHECKS_DIR)/utilization.log

# ============================================================================
# Floorplan and scan targets on the final layout
# ============================================================================

# The floorplan check of CI, on the routed design: macros, keep-outs,
# columns, pins, routing layers, chains and the scan_en tree
check-layout: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(CHECKS_DEF) CHECK_STAGE=place $(CHECKS_ROUTER) -threads 1 scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/layout.log 2>&1 || (grep -E 'FAIL|Error' $(CHECKS_DIR)/layout.log; false)
	@grep -E '^(utilization|column|chain|scan_en|CHECK)' $(CHECKS_DIR)/layout.log

# ============================================================================
# Spare cells
# ============================================================================

# The spare-cell report and the spare checks' fault runs, which read the
# copy of the final design above. The guard keeps spares.mk from being read
# twice when it is the makefile named on the command line.
ifeq ($(filter scripts/spares.mk,$(MAKEFILE_LIST)),)
include scripts/spares.mk
endif
