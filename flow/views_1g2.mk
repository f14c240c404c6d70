# ----------------------------------------------------------------------------
# views_1g2.mk : hand-off views of the 1.2 GHz grade
# ----------------------------------------------------------------------------

GRADE_VIEW_TARGETS := handoff-1g2 views-1g2 check-pins-1g2 check-pins-1g2-fault read-views-1g2 read-views-1g2-fault

.PHONY: $(GRADE_VIEW_TARGETS)

# HANDOFF_DIR on the command line names the grade's folder too. Make then runs
# again with it given as GRADE_HANDOFF_DIR, and release 1.1's folder back in
# HANDOFF_DIR, so that no file gets the rules of both.
ifeq ($(origin HANDOFF_DIR):$(GRADE_HANDOFF_DIR),command line:)

$(GRADE_VIEW_TARGETS):
	@$(MAKE) --no-print-directory $@ GRADE_HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DIR=build/handoff

else

# ============================================================================
# Layout, sign-off's parasitics and folders
# ============================================================================

# Views of the grade's final layout in build/1g2/handoff. GRADE_FINAL names
# another layout, and GRADE_SIGNOFF then a sign-off configuration of it.
GRADE_FINAL       ?= $(GRADE_DIR)/flow/final
GRADE_HANDOFF_DIR ?= $(GRADE_DIR)/handoff
GRADE_SIGNOFF     ?= signoff/orillia_dbc_1g2.toml
GRADE_VIEWS_DIR   ?= views/1g2
GRADE_PINS        ?= views/orillia_dbc.lef
GRADE_THREADS     := 3
GRADE_OPENROAD    := openroad -exit -no_init -threads $(GRADE_THREADS)

GRADE_WORK        := $(GRADE_HANDOFF_DIR)/work
GRADE_PARASITICS  := $(GRADE_HANDOFF_DIR)/signoff/parasitics
GRADE_TIMING      := $(GRADE_HANDOFF_DIR)/signoff/timing
GRADE_READ        := $(GRADE_HANDOFF_DIR)/read_views
GRADE_LAYOUT      := $(addprefix $(GRADE_HANDOFF_DIR)/,orillia_dbc.lef orillia_dbc.spef orillia_dbc.v \
                       orillia_dbc_physical.v orillia_dbc_pg.v orillia_dbc_func.sdc orillia_dbc_shift.sdc)
GRADE_MODELS      := $(foreach view,$(HANDOFF_CORNERS),$(GRADE_HANDOFF_DIR)/orillia_dbc_$(view).lib)
GRADE_PORTS       := $(foreach view,$(HANDOFF_CORNERS),$(GRADE_WORK)/ports_$(view).txt)
GRADE_PERIOD_PS   := 833
GRADE_QUOTED_PORTS = $(foreach port,$(READ_VIEWS_PORTS),'$(port)')

# Corner and mode of a view name such as ss_func, and sign-off's corner name
view_corner  = $(word 1,$(subst _, ,$(1)))
view_mode    = $(word 2,$(subst _, ,$(1)))
view_process = $(if $(filter ss,$(call view_corner,$(1))),SS,FF)

# Content stamp of the layout. The views follow its content, and no stage
# behind the layout is ever remade from here.
$(GRADE_WORK)/layout.in: FORCE
	@for file in def v gds; do \
	    test -f $(GRADE_FINAL)/orillia_dbc.$$file || { echo "handoff-1g2: $(GRADE_FINAL)/orillia_dbc.$$file is missing"; exit 1; }; \
	done
	@scripts/stamp.sh $@ "$(GRADE_FINAL)" $(addprefix $(GRADE_FINAL)/orillia_dbc.,def v gds)

# Sign-off extracts the layout and times it in every mode and corner, as in
# its full run. The views are written from these parasitics, because the
# router's own extraction left release 1.1's models up to 2.2 ps optimistic
# for hold against sign-off.
$(GRADE_PARASITICS)/SS.spef: $(GRADE_WORK)/layout.in $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc $(GRADE_SIGNOFF)
	signoff run $(GRADE_SIGNOFF) -j $(GRADE_THREADS) --only parasitics --out $(GRADE_HANDOFF_DIR)/signoff \
	    > $(GRADE_WORK)/signoff.log 2>&1 || (tail -5 $(GRADE_WORK)/signoff.log; false)
	@tail -2 $(GRADE_WORK)/signoff.log
	@digest=$$(sha256sum < $(GRADE_FINAL)/orillia_dbc.def | cut -d ' ' -f 1); \
	if ! grep -q "\"$$digest\"" $(GRADE_HANDOFF_DIR)/signoff/report.json; then \
	    echo "handoff-1g2: $(GRADE_SIGNOFF) does not name $(GRADE_FINAL)/orillia_dbc.def"; false; fi

# ============================================================================
# Views
# ============================================================================

# Abstract, netlists, the SPEF and the SDCs in one session. The kit has one
# set of extraction rules, so sign-off's SS and FF files must be the same and
# the one SPEF serves both corners.
$(GRADE_LAYOUT) &: $(GRADE_WORK)/layout.in $(GRADE_PARASITICS)/SS.spef $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc \
                   $(STAGE_SCRIPTS) flow/handoff.tcl flow/handoff_files.tcl
	@cmp -s $(GRADE_PARASITICS)/SS.spef $(GRADE_PARASITICS)/FF.spef || \
	    { echo "handoff-1g2: sign-off's SS and FF parasitics differ, so one SPEF cannot serve both"; exit 1; }
	FLOW_THREADS=$(GRADE_THREADS) FLOW_OUT=$(GRADE_HANDOFF_DIR) HANDOFF_DEF=$(GRADE_FINAL)/orillia_dbc.def \
	HANDOFF_SPEF=$(GRADE_PARASITICS)/SS.spef HANDOFF_PORTS=0 \
	FLOW_SDC=$(GRADE_SDC)_func.sdc FLOW_SDC_SHIFT=$(GRADE_SDC)_shift.sdc \
	    $(ROUTER) flow/handoff.tcl > $(GRADE_WORK)/handoff.log 2>&1 || (tail -20 $(GRADE_WORK)/handoff.log; false)
	$(ROUTER_LOG_CHECK) $(GRADE_WORK)/handoff.log
	@cmp -s -i $$(head -n 6 $(GRADE_PARASITICS)/SS.spef | wc -c):$$(head -n 6 $(GRADE_HANDOFF_DIR)/orillia_dbc.spef | wc -c) \
	    $(GRADE_PARASITICS)/SS.spef $(GRADE_HANDOFF_DIR)/orillia_dbc.spef || \
	    { echo "handoff-1g2: the hand-off SPEF is not sign-off's below its header"; exit 1; }
	@grep -E '^(slack handoff|handoff:)' $(GRADE_WORK)/handoff.log

# One timing model a session, each from sign-off's parasitics of its corner
$(GRADE_MODELS): $(GRADE_HANDOFF_DIR)/orillia_dbc_%.lib: $(GRADE_WORK)/layout.in $(GRADE_PARASITICS)/SS.spef \
                 $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc flow/handoff_model.tcl flow/handoff_files.tcl
	FLOW_THREADS=$(GRADE_THREADS) FLOW_OUT=$(GRADE_HANDOFF_DIR) HANDOFF_DEF=$(GRADE_FINAL)/orillia_dbc.def \
	HANDOFF_CORNER=$(call view_corner,$*) HANDOFF_MODE=$(call view_mode,$*) \
	HANDOFF_SDC=$(GRADE_SDC)_$(call view_mode,$*).sdc HANDOFF_SPEF=$(GRADE_PARASITICS)/$(call view_process,$*).spef \
	    $(ROUTER) flow/handoff_model.tcl > $(GRADE_WORK)/model_$*.log 2>&1 || (tail -20 $(GRADE_WORK)/model_$*.log; false)
	$(ROUTER_LOG_CHECK) $(GRADE_WORK)/model_$*.log
	@grep -E '^model' $(GRADE_WORK)/model_$*.log

$(GRADE_HANDOFF_DIR)/orillia_dbc.gds: $(GRADE_WORK)/layout.in
	cp $(GRADE_FINAL)/orillia_dbc.gds $@

# ============================================================================
# Port slack as sign-off times it
# ============================================================================

# The block's own slack at the read-back ports, one corner a session in
# sign-off's timer with sign-off's parasitics. The router's session would
# read outputs 5 to 24 ps low, as it times an output delay's reference
# register as a capture clock. Each figure that sign-off's own timing lists
# must be equal to it.
$(GRADE_PORTS): $(GRADE_WORK)/ports_%.txt: $(GRADE_WORK)/layout.in $(GRADE_PARASITICS)/SS.spef \
                $(GRADE_SDC)_func.sdc $(GRADE_SDC)_shift.sdc scripts/port_slack.tcl scripts/signoff_ports.py
	SLACK_DEF=$(GRADE_FINAL)/orillia_dbc.def SLACK_SPEF=$(GRADE_PARASITICS)/$(call view_process,$*).spef \
	SLACK_SDC=$(GRADE_SDC)_$(call view_mode,$*).sdc SLACK_CORNER=$(call view_corner,$*) \
	SLACK_PORTS="$(READ_VIEWS_PORTS)" SLACK_OUT=$@.part \
	    $(GRADE_OPENROAD) scripts/port_slack.tcl > $(GRADE_WORK)/ports_$*.log 2>&1 || (tail -5 $(GRADE_WORK)/ports_$*.log; false)
	@if grep -E 'STA-(1648|1650)' $(GRADE_WORK)/ports_$*.log | head -3 | grep .; then \
	    echo "handoff-1g2: sign-off's parasitics are not of $(GRADE_FINAL)/orillia_dbc.def"; false; fi
	scripts/signoff_ports.py $@.part $(GRADE_TIMING)/$(call view_mode,$*)/$(call view_process,$*)/sta.tsv \
	    "$(subst _, ,$*)" $(GRADE_QUOTED_PORTS) > $(GRADE_WORK)/signoff_ports_$*.txt || (cat $(GRADE_WORK)/signoff_ports_$*.txt; false)
	@mv $@.part $@

handoff-1g2: $(GRADE_HANDOFF_DIR)/orillia_dbc.gds $(GRADE_LAYOUT) $(GRADE_MODELS) $(GRADE_PORTS)
	tools/check_views.sh $(GRADE_LAYOUT) $(GRADE_MODELS)
	@scripts/compare_pins.py $(GRADE_PINS) $(GRADE_HANDOFF_DIR)/orillia_dbc.lef
	@grep -h '^insertion' $(GRADE_WORK)/handoff.log
	@for view in $(HANDOFF_CORNERS); do \
	    awk -v view=$$view '$$1 == "port" {printf "port %s %s: setup slack %.2f ps, hold slack %.2f ps\n", view, $$2, $$3, $$4}' \
	        $(GRADE_WORK)/ports_$$view.txt; \
	    tail -1 $(GRADE_WORK)/signoff_ports_$$view.txt; \
	done

# The released views of the grade, copied from its build
views-1g2: handoff-1g2
	@mkdir -p $(GRADE_VIEWS_DIR)
	cp $(addprefix $(GRADE_HANDOFF_DIR)/,$(VIEWS)) $(GRADE_VIEWS_DIR)/

# ============================================================================
# Pins against the release it replaces
# ============================================================================

# The grade takes release 1.1's place in the chip, and release 2.1 takes
# release 2.0's, so the abstract must have the same outline and every pin
# with the same direction, use and shapes as GRADE_PINS
check-pins-1g2: $(GRADE_HANDOFF_DIR)/orillia_dbc.lef
	scripts/compare_pins.py $(GRADE_PINS) $<

# A copy of the abstract with hc_req_valid moved by 48 nm must fail
check-pins-1g2-fault: $(GRADE_HANDOFF_DIR)/orillia_dbc.lef
	@mkdir -p $(GRADE_READ)/fault
	awk '/^  PIN hc_req_valid$$/ {inside = 1} \
	     inside && !moved && $$1 == "RECT" {$$3 += 0.048; $$5 += 0.048; $$0 = "        " $$0; moved = 1} \
	     /^  END hc_req_valid$$/ {inside = 0} {print}' $< > $(GRADE_READ)/fault/moved_pin.lef
	@if scripts/compare_pins.py $(GRADE_PINS) $(GRADE_READ)/fault/moved_pin.lef > $(GRADE_READ)/fault/pins.log; then \
	    cat $(GRADE_READ)/fault/pins.log; echo "the pin check passed an abstract with a moved pin"; false; \
	elif grep -q '^FAIL: pin hc_req_valid: shapes not as released$$' $(GRADE_READ)/fault/pins.log; then \
	    cat $(GRADE_READ)/fault/pins.log; echo "abstract with a moved pin failed as it must"; \
	else \
	    cat $(GRADE_READ)/fault/pins.log; echo "the pin check failed for another reason"; false; \
	fi

# ============================================================================
# Read-back against sign-off's port slack
# ============================================================================

# Each committed model with the abstract in a session of its own, timed in a
# small top with propagated clocks. Its margins must lie within the 2 ps of
# the integration notes (section 7) of the block's own slack, which equals
# sign-off's wherever sign-off's timing lists the port.
GRADE_READ_VIEWS = VIEWS_LEF=$(1) VIEWS_LIB=$(2) VIEWS_CORNER=$(call view_corner,$(3)) VIEWS_MODE=$(call view_mode,$(3)) \
                   VIEWS_BLOCK=$(GRADE_WORK)/ports_$(3).txt VIEWS_OUT=$(4) VIEWS_CLK_PERIOD=$(GRADE_PERIOD_PS) \
                   $(ROUTER_REPORT) -threads $(GRADE_THREADS) scripts/read_views.tcl

read-views-1g2: $(GRADE_PORTS)
	@mkdir -p $(GRADE_READ)
	@status=0; \
	$(foreach view,$(HANDOFF_CORNERS), \
	  rm -rf $(GRADE_READ)/$(view); \
	  $(call GRADE_READ_VIEWS,$(GRADE_VIEWS_DIR)/orillia_dbc.lef,$(GRADE_VIEWS_DIR)/orillia_dbc_$(view).lib,$(view),$(GRADE_READ)/$(view)) \
	    > $(GRADE_READ)/$(view).log 2>&1 || status=1; \
	  grep -E '^(views|pins|FAIL|READ)' $(GRADE_READ)/$(view).log;) \
	$(READ_VIEWS_HEADER); \
	cat $(foreach view,$(HANDOFF_CORNERS),$(GRADE_READ)/$(view)/ports.txt); \
	exit $$status

# A model written from the router's own extraction, as release 1.1's were,
# must fail against sign-off's figures, and so must the block's slack timed
# with that extraction. The SS functional view shows both.
GRADE_FAULT := $(GRADE_READ)/fault/router_spef

read-views-1g2-fault: $(GRADE_WORK)/ports_ss_func.txt
	@rm -rf $(GRADE_FAULT)
	@mkdir -p $(GRADE_FAULT)/work
	FLOW_THREADS=$(GRADE_THREADS) FLOW_OUT=$(GRADE_FAULT) HANDOFF_DEF=$(GRADE_FINAL)/orillia_dbc.def HANDOFF_PORTS=0 \
	FLOW_SDC=$(GRADE_SDC)_func.sdc FLOW_SDC_SHIFT=$(GRADE_SDC)_shift.sdc \
	    $(ROUTER) flow/handoff.tcl > $(GRADE_FAULT)/work/handoff.log 2>&1 || (tail -20 $(GRADE_FAULT)/work/handoff.log; false)
	FLOW_THREADS=$(GRADE_THREADS) FLOW_OUT=$(GRADE_FAULT) HANDOFF_DEF=$(GRADE_FINAL)/orillia_dbc.def \
	HANDOFF_CORNER=ss HANDOFF_MODE=func HANDOFF_SDC=$(GRADE_SDC)_func.sdc \
	    $(ROUTER) flow/handoff_model.tcl > $(GRADE_FAULT)/work/model.log 2>&1 || (tail -20 $(GRADE_FAULT)/work/model.log; false)
	@if $(call GRADE_READ_VIEWS,$(GRADE_VIEWS_DIR)/orillia_dbc.lef,$(GRADE_FAULT)/orillia_dbc_ss_func.lib,ss_func,$(GRADE_FAULT)/read) \
	    > $(GRADE_FAULT)/read.log 2>&1; then \
	    grep -E '^(FAIL|READ)' $(GRADE_FAULT)/read.log; \
	    echo "the read-back passed a model written from the router's own extraction"; false; \
	elif grep -q '^FAIL: .* at ss func: .* apart, tolerance' $(GRADE_FAULT)/read.log; then \
	    grep -E '^(FAIL|READ)' $(GRADE_FAULT)/read.log; \
	    echo "model written from the router's own extraction failed as it must"; \
	else \
	    tail -n 12 $(GRADE_FAULT)/read.log; echo "the read-back failed for another reason"; false; \
	fi
	SLACK_DEF=$(GRADE_FINAL)/orillia_dbc.def SLACK_SPEF=$(GRADE_FAULT)/orillia_dbc.spef \
	SLACK_SDC=$(GRADE_SDC)_func.sdc SLACK_CORNER=ss SLACK_PORTS="$(READ_VIEWS_PORTS)" SLACK_OUT=$(GRADE_FAULT)/ports.txt \
	    $(GRADE_OPENROAD) scripts/port_slack.tcl > $(GRADE_FAULT)/ports.log 2>&1 || (tail -5 $(GRADE_FAULT)/ports.log; false)
	@if scripts/signoff_ports.py $(GRADE_FAULT)/ports.txt $(GRADE_TIMING)/func/SS/sta.tsv "ss func" $(GRADE_QUOTED_PORTS) \
	    > $(GRADE_FAULT)/signoff_ports.txt; then \
	    cat $(GRADE_FAULT)/signoff_ports.txt; echo "sign-off's figures passed slack timed with the router's extraction"; false; \
	elif grep -q '^FAIL: ss func: .* in the block and .* in sign-off$$' $(GRADE_FAULT)/signoff_ports.txt; then \
	    grep '^FAIL' $(GRADE_FAULT)/signoff_ports.txt; echo "slack timed with the router's extraction failed as it must"; \
	else \
	    cat $(GRADE_FAULT)/signoff_ports.txt; echo "the comparison with sign-off failed for another reason"; false; \
	fi

endif
