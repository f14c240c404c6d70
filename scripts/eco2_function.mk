# ----------------------------------------------------------------------------
# eco2_function.mk : bench and function sign-off of release 2.1
# ----------------------------------------------------------------------------

ECO2_SRC        ?= build/eco2/src
ECO2_BENCH      ?= build/eco2/bench
ECO2_PERIOD     := 0.833
ECO2_SEED       ?= 1
ECO2_BENCH_RUNS := host_pass out_align in_align control errors disable resets irq credits order workload replay

.PHONY: bench-eco2 function-eco2

# ============================================================================
# Bench on the patched sources
# ============================================================================

# The patched headers sit beside the patched top, so the include path is the
# copy's and never tb/. Sources are globbed by the shell, after eco2-sources
# has written them.
bench-eco2: eco2-sources
	@rm -rf $(ECO2_BENCH)/verilator $(ECO2_BENCH)/logs
	@mkdir -p $(ECO2_BENCH)/verilator $(ECO2_BENCH)/logs
	verilator --binary --timing -Wno-fatal -j 4 --top-module orillia_dbc_tb -I$(ECO2_SRC)/tb \
	  --Mdir $(ECO2_BENCH)/verilator $(BENCH_MODELS) $(ECO2_SRC)/rtl/*.sv \
	  $(ECO2_SRC)/model/orillia_dbc_model_pkg.sv $(ECO2_SRC)/tb/orillia_dbc_tb.sv \
	  > $(ECO2_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO2_BENCH)/build.log; exit 1; }
	@status=0; start=$$(date +%s.%N); \
	for run in $(ECO2_BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO2_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO2_SEED) +period_ns=$(ECO2_PERIOD) \
	    > $(ECO2_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(ECO2_BENCH)/logs/$$run.log | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL: $$(grep -m 1 -E 'Error|BENCH FAIL' $(ECO2_BENCH)/logs/$$run.log)"; status=1;; esac; \
	  printf '%-10s %6.2f s  %s\n' $$run $$(echo "$$t1 - $$t0" | bc) "$$verdict"; \
	done; \
	printf 'total      %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h '^FIGURE' $(ECO2_BENCH)/logs/workload.log || true; \
	exit $$status

# ============================================================================
# Lock, design, bench, coverage and mutants in sign-off
# ============================================================================

function-eco2: eco2-sources
	signoff run signoff/orillia_dbc_1g2_eco2.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_eco2
