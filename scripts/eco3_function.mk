# ----------------------------------------------------------------------------
# eco3_function.mk : bench and function sign-off of release 2.2
# ----------------------------------------------------------------------------

ECO3_BENCH      ?= build/eco3/bench
ECO3_PERIOD     := 0.833
ECO3_SEED       ?= 1
ECO3_BENCH_RUNS := host_pass out_align in_align control errors disable resets irq credits order workload replay

.PHONY: bench-eco3 function-eco3

# ============================================================================
# Bench on the patched sources
# ============================================================================

# The patched headers sit beside the patched top, so the include path is the
# copy's and never tb/. Sources are globbed by the shell, after eco3-sources
# has written them.
bench-eco3: eco3-sources
	@rm -rf $(ECO3_BENCH)/verilator $(ECO3_BENCH)/logs
	@mkdir -p $(ECO3_BENCH)/verilator $(ECO3_BENCH)/logs
	verilator --binary --timing -Wno-fatal -j 4 --top-module orillia_dbc_tb -I$(ECO3_SRC)/tb \
	  --Mdir $(ECO3_BENCH)/verilator $(BENCH_MODELS) $(ECO3_SRC)/rtl/*.sv \
	  $(ECO3_SRC)/model/orillia_dbc_model_pkg.sv $(ECO3_SRC)/tb/orillia_dbc_tb.sv \
	  > $(ECO3_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO3_BENCH)/build.log; exit 1; }
	@status=0; start=$$(date +%s.%N); \
	for run in $(ECO3_BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO3_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO3_SEED) +period_ns=$(ECO3_PERIOD) \
	    > $(ECO3_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(ECO3_BENCH)/logs/$$run.log | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL: $$(grep -m 1 -E 'Error|BENCH FAIL' $(ECO3_BENCH)/logs/$$run.log)"; status=1;; esac; \
	  printf '%-10s %6.2f s  %s\n' $$run $$(echo "$$t1 - $$t0" | bc) "$$verdict"; \
	done; \
	printf 'total      %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h '^FIGURE' $(ECO3_BENCH)/logs/workload.log || true; \
	exit $$status

# ============================================================================
# Lock, design, bench, coverage and mutants in sign-off
# ============================================================================

function-eco3: eco3-sources
	signoff run signoff/orillia_dbc_1g2_eco3.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_eco3
