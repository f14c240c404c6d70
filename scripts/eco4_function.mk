# ----------------------------------------------------------------------------
# eco4_function.mk : bench and function sign-off of release 2.3
# ----------------------------------------------------------------------------

ECO4_BENCH      ?= build/eco4/bench
ECO4_PERIOD     := 0.833
ECO4_SEED       ?= 1
ECO4_BENCH_RUNS := host_pass out_align in_align control errors disable resets irq credits order workload replay

# Runs that hold the IN TDs with many event TRBs in one packet
ECO4_EVENT_RUNS := in_align errors disable resets

.PHONY: bench-eco4 bench-eco4-e1 function-eco4

# ============================================================================
# Bench on the patched sources
# ============================================================================

# The patched headers sit beside the patched top, so the include path is the
# copy's and never tb/. Sources are globbed by the shell, after eco4-sources
# has written them.
bench-eco4: eco4-sources
	@rm -rf $(ECO4_BENCH)/verilator $(ECO4_BENCH)/logs
	@mkdir -p $(ECO4_BENCH)/verilator $(ECO4_BENCH)/logs
	verilator --binary --timing -Wno-fatal -j 4 --top-module orillia_dbc_tb -I$(ECO4_SRC)/tb \
	  --Mdir $(ECO4_BENCH)/verilator $(BENCH_MODELS) $(ECO4_SRC)/rtl/*.sv \
	  $(ECO4_SRC)/model/orillia_dbc_model_pkg.sv $(ECO4_SRC)/tb/orillia_dbc_tb.sv \
	  > $(ECO4_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO4_BENCH)/build.log; exit 1; }
	@status=0; start=$$(date +%s.%N); \
	for run in $(ECO4_BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO4_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO4_SEED) +period_ns=$(ECO4_PERIOD) \
	    > $(ECO4_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(ECO4_BENCH)/logs/$$run.log | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL: $$(grep -m 1 -E 'Error|BENCH FAIL' $(ECO4_BENCH)/logs/$$run.log)"; status=1;; esac; \
	  printf '%-10s %6.2f s  %s\n' $$run $$(echo "$$t1 - $$t0" | bc) "$$verdict"; \
	done; \
	printf 'total      %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -h '^FIGURE' $(ECO4_BENCH)/logs/workload.log || true; \
	for run in $(ECO4_EVENT_RUNS); do \
	  grep -h '^FIGURE in_' $(ECO4_BENCH)/logs/$$run.log | sed "s/$$/  ($$run)/"; \
	done; \
	exit $$status

# ============================================================================
# Erratum E-1 on release 2.2's RTL
# ============================================================================

# The bench and model of release 2.3 on the RTL of release 2.2. Every IN TD
# with more than eight event TRBs in one packet must stay open past its
# bound, and nothing else may fail. Each run goes on past its failures.
ECO4_E1_BENCH   ?= build/eco4/bench_e1
ECO4_E1_PATCHES ?= $(filter-out eco/eco4/rtl.patch,$(ECO4_PATCHES))

bench-eco4-e1:
	@rm -rf $(ECO4_E1_BENCH)
	@mkdir -p $(ECO4_E1_BENCH)/src $(ECO4_E1_BENCH)/verilator $(ECO4_E1_BENCH)/logs
	@cp -r rtl model tb $(ECO4_E1_BENCH)/src/
	@for patch_file in $(ECO4_E1_PATCHES); do \
	  patch -s -d $(ECO4_E1_BENCH)/src -p1 --fuzz=0 --forward --no-backup-if-mismatch < $$patch_file \
	    || { echo "FAIL: $$patch_file does not apply"; exit 1; }; \
	  echo "applied $$patch_file"; \
	done
	verilator --binary --timing -Wno-fatal -j 4 --top-module orillia_dbc_tb -I$(ECO4_E1_BENCH)/src/tb \
	  --Mdir $(ECO4_E1_BENCH)/verilator $(BENCH_MODELS) $(ECO4_E1_BENCH)/src/rtl/*.sv \
	  $(ECO4_E1_BENCH)/src/model/orillia_dbc_model_pkg.sv $(ECO4_E1_BENCH)/src/tb/orillia_dbc_tb.sv \
	  > $(ECO4_E1_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO4_E1_BENCH)/build.log; exit 1; }
	@status=0; \
	for run in $(ECO4_EVENT_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO4_E1_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO4_SEED) +period_ns=$(ECO4_PERIOD) \
	    +verilator+error+limit+1000 > $(ECO4_E1_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  open=$$(sed -n 's/^FIGURE in_tds_open //p' $(ECO4_E1_BENCH)/logs/$$run.log); \
	  failures=$$(grep -c 'Assertion failed' $(ECO4_E1_BENCH)/logs/$$run.log); \
	  others=$$(grep 'Assertion failed' $(ECO4_E1_BENCH)/logs/$$run.log | grep -v -c 'IN TD open'); \
	  printf '%-10s %6.2f s  %s open TDs, %s failures, %s of them not an open TD\n' $$run \
	    $$(echo "$$t1 - $$t0" | bc) "$${open:-no figure}" $$failures $$others; \
	  grep -h 'IN TD open:' $(ECO4_E1_BENCH)/logs/$$run.log | sed 's/.*IN TD open: /  open: /; s/ (.*//'; \
	  if [ -z "$$open" ] || [ "$$open" = 0 ] || [ "$$others" != 0 ] || [ "$$failures" != "$$open" ]; then status=1; fi; \
	done; \
	if [ $$status != 0 ]; then echo "FAIL: the bench does not show erratum E-1 alone"; fi; \
	exit $$status

# ============================================================================
# Lock, design, bench, coverage and mutants in sign-off
# ============================================================================

function-eco4: eco4-sources
	signoff run signoff/orillia_dbc_1g2_eco4.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_eco4
