# ----------------------------------------------------------------------------
# eco5_function.mk : bench and fault runs of release 2.4
# ----------------------------------------------------------------------------

ECO5_BENCH      ?= build/eco5/bench
ECO5_PERIOD     := 0.833
ECO5_SEED       ?= 1
ECO5_BENCH_RUNS := host_pass out_align in_align control errors disable resets irq credits order workload replay

# Runs that hold the IN TDs with many event TRBs in one packet
ECO5_EVENT_RUNS := in_align errors disable resets

# The cases of the five mends, each with the run that holds it. Every one
# prints a CASE line with its verdict.
ECO5_CASES := errors:failed_read_packet_2_status_1 errors:failed_read_packet_2_status_2 \
              errors:failed_read_packet_3_status_1 errors:failed_read_packet_3_status_2 \
              errors:failed_read_packet_2_ready_random \
              errors:failed_read_second_td_status_1 errors:failed_read_second_td_status_2 \
              errors:zero_length_after_failed_td_status_1 errors:zero_length_after_failed_td_status_2 \
              errors:zero_length_at_drop \
              disable:reconnect_in_packet disable:reconnect_between_packets \
              disable:reconnect_halts_kept disable:reconnect_one_cycle \
              control:interface_requests
ECO5_CASE_RUNS := $(sort $(foreach case,$(ECO5_CASES),$(firstword $(subst :, ,$(case)))))

.PHONY: bench-eco5 bench-eco5-faults

# ============================================================================
# Bench on the patched sources
# ============================================================================

# The patched headers sit beside the patched top, so the include path is the
# copy's and never tb/. Sources are globbed by the shell, after eco5-sources
# has written them. A case that prints no PASS fails the target, as a run
# does.
bench-eco5: eco5-sources
	@rm -rf $(ECO5_BENCH)/verilator $(ECO5_BENCH)/logs
	@mkdir -p $(ECO5_BENCH)/verilator $(ECO5_BENCH)/logs
	verilator --binary --timing -Wno-fatal -j 4 --top-module orillia_dbc_tb -I$(ECO5_SRC)/tb \
	  --Mdir $(ECO5_BENCH)/verilator $(BENCH_MODELS) $(ECO5_SRC)/rtl/*.sv \
	  $(ECO5_SRC)/model/orillia_dbc_model_pkg.sv $(ECO5_SRC)/tb/orillia_dbc_tb.sv \
	  > $(ECO5_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO5_BENCH)/build.log; exit 1; }
	@status=0; start=$$(date +%s.%N); \
	for run in $(ECO5_BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO5_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO5_SEED) +period_ns=$(ECO5_PERIOD) \
	    > $(ECO5_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  simulated=$$(sed -n 's/.*\$$finish at \([0-9a-z]*\);.*/\1/p' $(ECO5_BENCH)/logs/$$run.log); \
	  cpu=$$(sed -n 's/.*Verilator: cpu \([0-9.]*\) s.*/\1/p' $(ECO5_BENCH)/logs/$$run.log); \
	  verdict=$$(grep -v '^- ' $(ECO5_BENCH)/logs/$$run.log | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL: $$(grep -m 1 -E 'Error|BENCH FAIL' $(ECO5_BENCH)/logs/$$run.log)"; status=1;; esac; \
	  printf '%-10s %6.2f s  cpu %6s s  %-6s %s\n' $$run $$(echo "$$t1 - $$t0" | bc) "$${cpu:-?}" "$${simulated:-?}" "$$verdict"; \
	done; \
	printf 'total      %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	for case in $(ECO5_CASES); do \
	  run=$${case%%:*}; name=$${case#*:}; \
	  verdict=$$(sed -n "s/^CASE $$name //p" $(ECO5_BENCH)/logs/$$run.log); \
	  printf 'case %-38s %-8s %s\n' $$name $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "PASS" ] || status=1; \
	done; \
	grep -h '^FIGURE' $(ECO5_BENCH)/logs/workload.log | grep -v -E ' (bulk_moves_unconfigured|in_packets_after_hit) ' || true; \
	for run in $(ECO5_EVENT_RUNS); do \
	  grep -h -E '^FIGURE in_(tds|event)_' $(ECO5_BENCH)/logs/$$run.log | sed "s/$$/  ($$run)/"; \
	done; \
	for run in $(ECO5_BENCH_RUNS); do \
	  grep -h -E '^FIGURE (bulk_moves_unconfigured|in_packets_after_hit)' $(ECO5_BENCH)/logs/$$run.log | sed "s/$$/  ($$run)/"; \
	done; \
	exit $$status

# ============================================================================
# The mends' cases on release 2.3's RTL
# ============================================================================

# The bench and model of release 2.4 on the RTL of release 2.3. Every case
# of the mends must fail, and the target fails when one passes or prints no
# verdict. Failures outside the cases are listed apart. Each run goes on past
# its failures.
ECO5_FAULTS_BENCH   ?= build/eco5/bench_faults
ECO5_FAULTS_PATCHES ?= $(filter-out eco/eco5/rtl.patch,$(ECO5_PATCHES))

bench-eco5-faults:
	@rm -rf $(ECO5_FAULTS_BENCH)
	@mkdir -p $(ECO5_FAULTS_BENCH)/src $(ECO5_FAULTS_BENCH)/verilator $(ECO5_FAULTS_BENCH)/logs
	@cp -r rtl model tb $(ECO5_FAULTS_BENCH)/src/
	@for patch_file in $(ECO5_FAULTS_PATCHES); do \
	  patch -s -d $(ECO5_FAULTS_BENCH)/src -p1 --fuzz=0 --forward --no-backup-if-mismatch < $$patch_file \
	    || { echo "FAIL: $$patch_file does not apply"; exit 1; }; \
	  echo "applied $$patch_file"; \
	done
	verilator --binary --timing -Wno-fatal -j 4 --top-module orillia_dbc_tb -I$(ECO5_FAULTS_BENCH)/src/tb \
	  --Mdir $(ECO5_FAULTS_BENCH)/verilator $(BENCH_MODELS) $(ECO5_FAULTS_BENCH)/src/rtl/*.sv \
	  $(ECO5_FAULTS_BENCH)/src/model/orillia_dbc_model_pkg.sv $(ECO5_FAULTS_BENCH)/src/tb/orillia_dbc_tb.sv \
	  > $(ECO5_FAULTS_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO5_FAULTS_BENCH)/build.log; exit 1; }
	@status=0; \
	for run in $(ECO5_CASE_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO5_FAULTS_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO5_SEED) +period_ns=$(ECO5_PERIOD) \
	    +verilator+error+limit+100000 > $(ECO5_FAULTS_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  failures=$$(grep -c 'Assertion failed' $(ECO5_FAULTS_BENCH)/logs/$$run.log); \
	  others=$$(grep 'Assertion failed' $(ECO5_FAULTS_BENCH)/logs/$$run.log | grep -v -c ': case '); \
	  printf '%-10s %6.2f s  %s, %s failures, %s of them outside the cases\n' $$run $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -v '^- ' $(ECO5_FAULTS_BENCH)/logs/$$run.log | grep -E '^BENCH|watchdog' | tail -n 1)" $$failures $$others; \
	done; \
	for case in $(ECO5_CASES); do \
	  run=$${case%%:*}; name=$${case#*:}; \
	  verdict=$$(sed -n "s/^CASE $$name //p" $(ECO5_FAULTS_BENCH)/logs/$$run.log); \
	  first=$$(grep -m 1 "Assertion failed.*: case $$name: " $(ECO5_FAULTS_BENCH)/logs/$$run.log | sed "s/.*: case $$name: //" | cut -c 1-150); \
	  printf 'case %-38s %-8s %s\n' $$name $$run "$${verdict:-no verdict}"; \
	  [ -z "$$first" ] || printf '  first: %s\n' "$$first"; \
	  case "$$verdict" in FAIL*) ;; *) status=1;; esac; \
	done; \
	for run in $(ECO5_CASE_RUNS); do \
	  grep 'Assertion failed' $(ECO5_FAULTS_BENCH)/logs/$$run.log | grep -v ': case ' \
	    | sed "s/.*Assertion failed in [^ ]* \[[0-9.]* ns\] [a-z_]*: /  outside the cases ($$run): /; s/ [0-9]*$$//" \
	    | cut -c 1-150 | sort | uniq -c; \
	done; \
	if [ $$status != 0 ]; then echo "FAIL: a case of the mends passes or gives no verdict on release 2.3's RTL"; \
	else echo "every case of the mends fails on release 2.3's RTL"; fi; \
	exit $$status
