# ----------------------------------------------------------------------------
# bench.mk : build and run the top-level testbench
# ----------------------------------------------------------------------------
# Included by the Makefile, or run from the project root as
# make -f tb/bench.mk bench. The simulator's own closing lines, which begin
# with "- ", are not the bench's verdict.

BENCH_BUILD   ?= build/tb
BENCH_TOP     := orillia_dbc_tb
BENCH_PERIOD  ?= 1.0
BENCH_SEED    ?= 1
BENCH_RUNS    := host_pass out_align in_align control errors disable resets irq credits order workload replay

BENCH_RTL     ?= $(wildcard rtl/*.sv)
BENCH_MODELS  := sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv sim/icg_cell.sv
BENCH_SOURCES := model/orillia_dbc_model_pkg.sv tb/orillia_dbc_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)
BENCH_FILES    = $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)

# Command of the four-state simulator, set in the tools' make include
FOUR_STATE_SIM ?= $(error FOUR_STATE_SIM is not set; the tools make include sets it)

.PHONY: bench bench-build bench-four-state

# ============================================================================
# Verilator, as sign-off builds it
# ============================================================================

$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_HEADERS)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) -Itb \
	  --Mdir $(BENCH_BUILD)/verilator $(BENCH_FILES)

bench-build: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

bench: bench-build
	@mkdir -p $(BENCH_BUILD)/logs
	@status=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(BENCH_BUILD)/logs/$$run.log | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL: $$(grep -m 1 -E 'Error|BENCH FAIL' $(BENCH_BUILD)/logs/$$run.log)"; status=1;; esac; \
	  printf '%-10s %6.2f s  %s\n' $$run $$(echo "$$t1 - $$t0" | bc) "$$verdict"; \
	done; \
	printf 'total      %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h '^FIGURE' $(BENCH_BUILD)/logs/workload.log || true; \
	exit $$status

# ============================================================================
# Four-state simulator, the same runs
# ============================================================================

bench-four-state:
	@mkdir -p $(BENCH_BUILD)/four_state
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(FOUR_STATE_SIM) $(BENCH_FILES) -Itb --top $(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) \
	    +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/four_state/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/four_state/$$run.log | tail -n 1); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	  printf '%-10s %s\n' $$run "$${verdict:-no verdict}"; \
	done; \
	exit $$status
