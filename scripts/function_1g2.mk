# ----------------------------------------------------------------------------
# function_1g2.mk : bench and CI targets of the 1.2 GHz grade
# ----------------------------------------------------------------------------

GRADE_PERIOD := 0.833

.PHONY: function-1g2 bench-1g2 bench-gate-1g2 ci-flow-1g2 early-1g2

# ============================================================================
# Bench at the grade's period
# ============================================================================

# Lock, design description and bench on the RTL, in a folder of their own
function-1g2:
	signoff run signoff/orillia_dbc_1g2.toml -j 4 --only lock,design,bench --out build/signoff/function_1g2

bench-1g2:
	@$(MAKE) --no-print-directory bench BENCH_PERIOD=$(GRADE_PERIOD) BENCH_BUILD=$(GRADE_DIR)/bench

# ============================================================================
# Workload on the grade's final netlist
# ============================================================================

# The netlist is copied, and the simulation built again, whenever the copy
# differs from it. The copy has a name of its own, so that the stages behind
# the final netlist are never remade from here.
GATE_1G2_FINAL ?= $(GRADE_DIR)/flow/final
GATE_1G2_DIR   ?= $(GRADE_DIR)/gate
GATE_1G2_COPY   = $(GATE_1G2_DIR)/netlist/orillia_dbc.v

bench-gate-1g2:
	@test -f $(GATE_1G2_FINAL)/orillia_dbc.v || { echo "bench-gate-1g2: $(GATE_1G2_FINAL)/orillia_dbc.v is missing"; exit 1; }
	@if ! cmp -s $(GATE_1G2_FINAL)/orillia_dbc.v $(GATE_1G2_COPY); then \
	    rm -rf $(GATE_1G2_DIR)/netlist $(GATE_1G2_DIR)/verilator; \
	    mkdir -p $(GATE_1G2_DIR)/netlist; \
	    cp -p $(GATE_1G2_FINAL)/orillia_dbc.v $(GATE_1G2_COPY); \
	fi
	@$(MAKE) --no-print-directory bench-gate BENCH_PERIOD=$(GRADE_PERIOD) \
	    GATE_DIR=$(GATE_1G2_DIR) GATE_NETLIST=$(GATE_1G2_COPY)

# ============================================================================
# Continuous integration of the grade
# ============================================================================

# Synthesis to global placement, with the floorplan and scan check
ci-flow-1g2:
	@$(MAKE) --no-print-directory $(GRADE_VARS) ci-flow

# Sign-off's early run on the placed grade: constraints, exceptions, taps
early-1g2: place-1g2
	signoff run signoff/orillia_dbc_1g2.toml -j 4 --early $(GRADE_DIR)/flow/layout/place.def
