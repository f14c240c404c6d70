# ----------------------------------------------------------------------------
# spares.mk : spare-cell report and the spare checks' fault runs
# ----------------------------------------------------------------------------
# Read with scripts/checks.mk, whose copy of the final design it checks, or
# run from the project root as make -f scripts/spares.mk check-spares.

ifndef CHECKS_DEF
include scripts/checks.mk
endif

SPARES_DEF     ?= $(CHECKS_DEF)
SPARES_NETLIST ?= $(CHECKS_NETLIST)
SPARES_DIR     := $(CHECKS_DIR)/spares
SPARES_GROUP   ?= 04_3

.PHONY: check-spares check-spares-fault check-spare-flops-fault

# ============================================================================
# Groups, their cells and their reach over the core
# ============================================================================

check-spares: $(SPARES_DEF)
	@mkdir -p $(SPARES_DIR)
	python3 scripts/spare_report.py $(SPARES_DEF) > $(SPARES_DIR)/report.log 2>&1 \
	    || (grep -E '^(FAIL|SPARES|Traceback)' $(SPARES_DIR)/report.log; false)
	@cat $(SPARES_DIR)/report.log

# A copy without one group, one with the flop's SE left off its tie net, and
# one with the flop clocked from its nearest functional flop's leaf and left
# otherwise as it was
check-spares-fault: $(SPARES_DEF)
	@mkdir -p $(SPARES_DIR)/fault
	@for kind in missing untied clocked; do \
	  python3 scripts/spare_report.py --spoil $$kind $(SPARES_DEF) $(SPARES_DIR)/fault/$$kind.def $(SPARES_GROUP) || exit 1; \
	done
	@if python3 scripts/spare_report.py $(SPARES_DIR)/fault/missing.def > $(SPARES_DIR)/fault/missing.log 2>&1; then \
	    echo "the spare report passed a layout without group $(SPARES_GROUP)"; false; \
	elif grep -qx 'FAIL: group $(SPARES_GROUP) is missing' $(SPARES_DIR)/fault/missing.log; then \
	    grep -E '^(FAIL|SPARES)' $(SPARES_DIR)/fault/missing.log; echo "missing group failed as it must"; \
	else \
	    tail -n 12 $(SPARES_DIR)/fault/missing.log; echo "the spare report failed for another reason"; false; \
	fi
	@if python3 scripts/spare_report.py $(SPARES_DIR)/fault/untied.def > $(SPARES_DIR)/fault/untied.log 2>&1; then \
	    echo "the spare report passed an untied spare input"; false; \
	elif grep -qx 'FAIL: spare_$(SPARES_GROUP)_flop/SE is not tied' $(SPARES_DIR)/fault/untied.log; then \
	    grep -E '^(FAIL|SPARES)' $(SPARES_DIR)/fault/untied.log; echo "untied spare input failed as it must"; \
	else \
	    tail -n 12 $(SPARES_DIR)/fault/untied.log; echo "the spare report failed for another reason"; false; \
	fi
	@if python3 scripts/spare_report.py $(SPARES_DIR)/fault/clocked.def > $(SPARES_DIR)/fault/clocked.log 2>&1; then \
	    echo "the spare report passed a clocked spare flop with its other pins tied"; false; \
	elif grep -qx 'FAIL: spare_$(SPARES_GROUP)_flop is in use but not connected as a register: D tied, SE tied, SI tied, QN open' \
	         $(SPARES_DIR)/fault/clocked.log; then \
	    grep -E '^(in use|FAIL|SPARES)' $(SPARES_DIR)/fault/clocked.log; echo "clocked spare flop failed as it must"; \
	else \
	    tail -n 12 $(SPARES_DIR)/fault/clocked.log; echo "the spare report failed for another reason"; false; \
	fi

# ============================================================================
# Spare flops in the floorplan and scan checks
# ============================================================================

# The floorplan check on the final DEF and the chain script on the final
# netlist count unused spare flops apart and hold a spare flop in use to the
# rules of every functional flop. Each must fail on a copy in which a
# functional flop carries the spare prefix, one in which a spare flop's SE
# is left untied, and one in which a spare flop takes a clock leaf and stays
# off every chain.
SPARES_FLOPS := $(SPARES_DIR)/flops

# Name, command, file, expected failure line
define spare_flop_fault
	@if $(2) $(3) > $(SPARES_FLOPS)/$(1).log 2>&1; then \
	    echo "the check passed $(SPARES_FLOPS)/$(1)"; false; \
	elif grep -q '$(4)' $(SPARES_FLOPS)/$(1).log; then \
	    grep '$(4)' $(SPARES_FLOPS)/$(1).log | head -n 2; echo "$(1) failed as it must"; \
	else \
	    grep -E 'FAIL|spare|rror' $(SPARES_FLOPS)/$(1).log | tail -n 8; echo "$(1) failed for another reason"; false; \
	fi
endef

SPARES_FLOORPLAN = $(CHECKS_ROUTER) -threads 1 scripts/check_floorplan.tcl
SPARES_CHAINS    = python3 scripts/scan_chains.py
SPARES_OFF_CHAIN = is neither unused nor on a chain

check-spare-flops-fault: $(SPARES_DEF) $(SPARES_NETLIST)
	@mkdir -p $(SPARES_FLOPS)
	python3 scripts/spare_report.py --spoil renamed $(SPARES_DEF) $(SPARES_FLOPS)/renamed.def $(SPARES_GROUP)
	python3 scripts/spare_report.py --spoil untied $(SPARES_DEF) $(SPARES_FLOPS)/untied.def $(SPARES_GROUP)
	python3 scripts/spare_report.py --spoil clocked $(SPARES_DEF) $(SPARES_FLOPS)/clocked.def $(SPARES_GROUP)
	python3 scripts/scan_chains.py --spoil renamed $(SPARES_NETLIST) $(SPARES_FLOPS)/renamed.v
	python3 scripts/scan_chains.py --spoil untied $(SPARES_NETLIST) $(SPARES_FLOPS)/untied.v
	python3 scripts/scan_chains.py --spoil clocked $(SPARES_NETLIST) $(SPARES_FLOPS)/clocked.v
	$(call spare_flop_fault,floorplan_renamed,CHECK_STAGE=place CHECK_DEF=$(SPARES_FLOPS)/renamed.def $(SPARES_FLOORPLAN),,^FAIL: spare cell spare_.* names no group)
	$(call spare_flop_fault,floorplan_untied,CHECK_STAGE=place CHECK_DEF=$(SPARES_FLOPS)/untied.def $(SPARES_FLOORPLAN),,^FAIL: spare flop spare_$(SPARES_GROUP)_flop $(SPARES_OFF_CHAIN) (SE open))
	$(call spare_flop_fault,floorplan_clocked,CHECK_STAGE=place CHECK_DEF=$(SPARES_FLOPS)/clocked.def $(SPARES_FLOORPLAN),,^FAIL: spare flop spare_$(SPARES_GROUP)_flop $(SPARES_OFF_CHAIN) .CLK on)
	$(call spare_flop_fault,chains_renamed,$(SPARES_CHAINS),$(SPARES_FLOPS)/renamed.v $(SPARES_FLOPS)/renamed.args,^spare flop spare_.*: names no group)
	$(call spare_flop_fault,chains_untied,$(SPARES_CHAINS),$(SPARES_FLOPS)/untied.v $(SPARES_FLOPS)/untied.args,^spare flop spare_.* $(SPARES_OFF_CHAIN) (SE open))
	$(call spare_flop_fault,chains_clocked,$(SPARES_CHAINS),$(SPARES_FLOPS)/clocked.v $(SPARES_FLOPS)/clocked.args,^spare flop spare_.* $(SPARES_OFF_CHAIN) .CLK on)
