# ----------------------------------------------------------------------------
# analyses.mk : workload on the routed netlist and at sixteen tags
# ----------------------------------------------------------------------------

ifndef BENCH_TOP
include tb/bench.mk
endif

FLOW_HOME ?= /opt/orfs/flow

ANALYSES_DIR     := build/analyses
ANALYSES_THREADS := 4

.PHONY: bench-gate bench-tags16

# Verilator build of the bench: output folder, then sources
define analyses_build
	@rm -rf $(1)
	@mkdir -p $(1)
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ANALYSES_THREADS) \
	    $(3) --top-module $(BENCH_TOP) -Itb --Mdir $(1) $(2) > $(1)/build.log 2>&1 \
	    || { grep -m 10 '%Error' $(1)/build.log; exit 1; }; \
	echo "build: $(1) in $$(( $$(date +%s) - start )) s"
endef

# Workload run: binary, log, then extra plusargs. The run passes only on the
# bench's own verdict, the last line that is not the simulator's.
define analyses_workload
	@start=$$(date +%s); \
	$(1) +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) $(3) > $(2) 2>&1; \
	verdict=$$(grep -v '^- ' $(2) | tail -n 1); \
	echo "workload: $$verdict in $$(( $$(date +%s) - start )) s"; \
	grep -h -E '^(FIGURE|NOTE workload)' $(2); \
	[ "$$verdict" = "BENCH PASS" ] || { grep -m 5 -E 'Error|BENCH FAIL' $(2); exit 1; }
endef

# ============================================================================
# Workload on the final routed netlist
# ============================================================================

# The netlist is copied once it is newer than the copy, so that a layout
# written during a run cannot change it. GATE_NETLIST names another netlist.
GATE_DIR     := $(ANALYSES_DIR)/gate
GATE_FINAL   := build/flow/final
GATE_NETLIST ?= $(GATE_DIR)/design/orillia_dbc.v
GATE_BINARY  := $(GATE_DIR)/verilator/V$(BENCH_TOP)

# Cells are modelled from the kit's Liberty functions, with flops loaded by
# nonblocking assignment. The kit's own Verilog models load their flops at
# once, so in a run without delays a flop can take the value that another
# flop loaded on the same edge.
GATE_MODELS  := $(GATE_DIR)/models/cells.v $(GATE_DIR)/models/clock_gates.v
GATE_MACROS  := sim/icg_cell.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv
GATE_FILES    = $(GATE_MODELS) $(GATE_MACROS) $(GATE_NETLIST) $(BENCH_SOURCES)

$(GATE_DIR)/design/orillia_dbc.v: $(GATE_FINAL)/orillia_dbc.def
	@mkdir -p $(@D)
	@test -f $(GATE_FINAL)/orillia_dbc.v || { echo "bench-gate: $(GATE_FINAL)/orillia_dbc.v is missing"; exit 1; }
	cp -p $(GATE_FINAL)/orillia_dbc.v $@

$(GATE_MODELS) &: scripts/cell_models.tcl
	@mkdir -p $(GATE_DIR)/models
	MODELS_OUT=$(GATE_DIR)/models yosys -q -l $(GATE_DIR)/models.log -c scripts/cell_models.tcl > /dev/null

$(GATE_BINARY): $(GATE_FILES) $(BENCH_HEADERS)
	$(call analyses_build,$(GATE_DIR)/verilator,$(GATE_FILES),-CFLAGS -O1 --x-initial unique --x-assign unique)

# scan_en is held at 0 by the bench. Flops and macros start from random
# values, and the resets alone must clear them.
bench-gate: $(GATE_BINARY)
	@ls -l --time-style=+%Y-%m-%dT%H:%M $(GATE_NETLIST) | awk '{print "netlist: " $$7 " of " $$6}'
	@sha256sum $(GATE_NETLIST) | cut -c1-16 | sed 's/^/netlist: sha256 /'
	$(call analyses_workload,$(GATE_BINARY),$(GATE_DIR)/workload.log,+verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED))

# ============================================================================
# Workload at sixteen tags
# ============================================================================

# The released bench and design keep 64 tags. Here a copy of the bench's top
# sets its own tag count and the design's to 16; the copy fails unless both
# lines were found.
TAGS16_DIR    := $(ANALYSES_DIR)/tags16
TAGS16_TOP    := $(TAGS16_DIR)/src/orillia_dbc_tb.sv
TAGS16_BINARY := $(TAGS16_DIR)/verilator/V$(BENCH_TOP)
TAGS16_FILES   = $(BENCH_MODELS) $(BENCH_RTL) model/orillia_dbc_model_pkg.sv $(TAGS16_TOP)

$(TAGS16_TOP): tb/orillia_dbc_tb.sv
	@mkdir -p $(@D)
	sed -e 's/^\( *localparam int TAGS *= *\)64;/\116;/' \
	    -e 's/^\( *\)orillia_dbc dut (/\1orillia_dbc #(.TAGS(16)) dut (/' $< > $@
	@grep -q -x ' *localparam int TAGS *= *16;' $@ || { rm -f $@; echo "bench-tags16: bench tag count not found"; exit 1; }
	@grep -q -F 'orillia_dbc #(.TAGS(16)) dut (' $@ || { rm -f $@; echo "bench-tags16: design instance not found"; exit 1; }

$(TAGS16_BINARY): $(TAGS16_FILES) $(BENCH_HEADERS)
	$(call analyses_build,$(TAGS16_DIR)/verilator,$(TAGS16_FILES),)

# The trace gives every debug read and beat at the fabric edge, from which
# the round trip of each read is its first beat's cycle less its request's
bench-tags16: $(TAGS16_BINARY)
	$(call analyses_workload,$(TAGS16_BINARY),$(TAGS16_DIR)/workload.log,+trace)
	@awk '/^TRACE [0-9]+ debug +read / { issued[$$6] = $$2 } \
	     /^TRACE [0-9]+ debug +beat / { if ($$6 in issued) { rtt = $$2 - issued[$$6]; delete issued[$$6]; \
	       count++; sum += rtt; if (count == 1 || rtt < low) low = rtt; if (rtt > high) high = rtt } } \
	     END { if (count == 0) { print "round trip: no debug read in the trace"; exit 1 } \
	           printf "round trip: %d reads, first beat %d to %d cycles after the request, %.1f on average\n", \
	                  count, low, high, sum / count }' $(TAGS16_DIR)/workload.log
