# ----------------------------------------------------------------------------
# eco6_function.mk : bench and fault runs of release 2.5
# ----------------------------------------------------------------------------

ECO6_BENCH      ?= build/eco6/bench
ECO6_PERIOD     := 0.833
ECO6_SEED       ?= 1
ECO6_THREADS    := 4
ECO6_BENCH_RUNS := host_pass out_align in_align control errors disable resets irq credits order workload replay

# Runs that hold the IN TDs with many event TRBs in one packet
ECO6_EVENT_RUNS := in_align errors disable resets

# The cases of release 2.5's mend, each with the run that holds it. Every
# one prints a CASE line with its verdict. The last three hold endings that
# release 2.4 already gave, so they must pass on its RTL too.
ECO6_CASES := out_align:isp_short_first_trb_end out_align:isp_short_middle_trb_end \
              out_align:isp_short_mixed_traffic out_align:isp_short_before_zero_length \
              out_align:isp_short_fills_last_trb out_align:isp_zero_length_packet \
              out_align:full_packet_at_trb_end out_align:short_packet_inside_trb \
              out_align:zero_length_trbs_reached
ECO6_KEPT_CASES := out_align:full_packet_at_trb_end out_align:short_packet_inside_trb \
                   out_align:zero_length_trbs_reached
ECO6_CASE_RUNS  := $(sort $(foreach case,$(ECO6_CASES),$(firstword $(subst :, ,$(case)))))

# The cases of release 2.4's five mends, which must still pass
ECO6_EARLIER_CASES := errors:failed_read_packet_2_status_1 errors:failed_read_packet_2_status_2 \
              errors:failed_read_packet_3_status_1 errors:failed_read_packet_3_status_2 \
              errors:failed_read_packet_2_ready_random \
              errors:failed_read_second_td_status_1 errors:failed_read_second_td_status_2 \
              errors:zero_length_after_failed_td_status_1 errors:zero_length_after_failed_td_status_2 \
              errors:zero_length_at_drop \
              disable:reconnect_in_packet disable:reconnect_between_packets \
              disable:reconnect_halts_kept disable:reconnect_one_cycle \
              control:interface_requests

.PHONY: bench-eco6 bench-eco6-faults

# ============================================================================
# Bench on the patched sources
# ============================================================================

# The patched headers sit beside the patched top, so the include path is the
# copy's and never tb/. Sources are globbed by the shell, after eco6-sources
# has written them. A case that prints no PASS fails the target, as a run
# does.
bench-eco6: eco6-sources
	@rm -rf $(ECO6_BENCH)/verilator $(ECO6_BENCH)/logs
	@mkdir -p $(ECO6_BENCH)/verilator $(ECO6_BENCH)/logs
	verilator --binary --timing -Wno-fatal -j $(ECO6_THREADS) --top-module orillia_dbc_tb -I$(ECO6_SRC)/tb \
	  --Mdir $(ECO6_BENCH)/verilator $(BENCH_MODELS) $(ECO6_SRC)/rtl/*.sv \
	  $(ECO6_SRC)/model/orillia_dbc_model_pkg.sv $(ECO6_SRC)/tb/orillia_dbc_tb.sv \
	  > $(ECO6_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO6_BENCH)/build.log; exit 1; }
	@status=0; start=$$(date +%s.%N); \
	for run in $(ECO6_BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO6_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO6_SEED) +period_ns=$(ECO6_PERIOD) \
	    > $(ECO6_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  simulated=$$(sed -n 's/.*\$$finish at \([0-9a-z]*\);.*/\1/p' $(ECO6_BENCH)/logs/$$run.log); \
	  cpu=$$(sed -n 's/.*Verilator: cpu \([0-9.]*\) s.*/\1/p' $(ECO6_BENCH)/logs/$$run.log); \
	  verdict=$$(grep -v '^- ' $(ECO6_BENCH)/logs/$$run.log | tail -n 1); \
	  case "$$verdict" in "BENCH PASS") ;; *) verdict="FAIL: $$(grep -m 1 -E 'Error|BENCH FAIL' $(ECO6_BENCH)/logs/$$run.log)"; status=1;; esac; \
	  printf '%-10s %6.2f s  cpu %6s s  %-6s %s\n' $$run $$(echo "$$t1 - $$t0" | bc) "$${cpu:-?}" "$${simulated:-?}" "$$verdict"; \
	done; \
	printf 'total      %6.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	for case in $(ECO6_CASES) $(ECO6_EARLIER_CASES); do \
	  run=$${case%%:*}; name=$${case#*:}; \
	  verdict=$$(sed -n "s/^CASE $$name //p" $(ECO6_BENCH)/logs/$$run.log); \
	  printf 'case %-38s %-8s %s\n' $$name $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "PASS" ] || status=1; \
	done; \
	grep -h '^FIGURE' $(ECO6_BENCH)/logs/workload.log | grep -v -E ' (bulk_moves_unconfigured|in_packets_after_hit) ' || true; \
	for run in $(ECO6_EVENT_RUNS); do \
	  grep -h -E '^FIGURE in_(tds|event)_' $(ECO6_BENCH)/logs/$$run.log | sed "s/$$/  ($$run)/"; \
	done; \
	for run in $(ECO6_BENCH_RUNS); do \
	  grep -h -E '^FIGURE (bulk_moves_unconfigured|in_packets_after_hit)' $(ECO6_BENCH)/logs/$$run.log | sed "s/$$/  ($$run)/"; \
	done; \
	exit $$status

# ============================================================================
# The mend's cases on release 2.4's RTL
# ============================================================================

# The bench and model of release 2.5 on the RTL of release 2.4. Every case of
# the mend must fail there, except the kept endings, which must pass. The
# target fails on any other verdict or on a case with none. Failures outside
# the cases are listed apart. Each run goes on past its failures.
ECO6_FAULTS_BENCH   ?= build/eco6/bench_faults
ECO6_FAULTS_PATCHES ?= $(filter-out eco/eco6/rtl.patch,$(ECO6_PATCHES))

bench-eco6-faults:
	@rm -rf $(ECO6_FAULTS_BENCH)
	@mkdir -p $(ECO6_FAULTS_BENCH)/src $(ECO6_FAULTS_BENCH)/verilator $(ECO6_FAULTS_BENCH)/logs
	@cp -r rtl model tb $(ECO6_FAULTS_BENCH)/src/
	@for patch_file in $(ECO6_FAULTS_PATCHES); do \
	  patch -s -d $(ECO6_FAULTS_BENCH)/src -p1 --fuzz=0 --forward --no-backup-if-mismatch < $$patch_file \
	    || { echo "FAIL: $$patch_file does not apply"; exit 1; }; \
	  echo "applied $$patch_file"; \
	done
	verilator --binary --timing -Wno-fatal -j $(ECO6_THREADS) --top-module orillia_dbc_tb -I$(ECO6_FAULTS_BENCH)/src/tb \
	  --Mdir $(ECO6_FAULTS_BENCH)/verilator $(BENCH_MODELS) $(ECO6_FAULTS_BENCH)/src/rtl/*.sv \
	  $(ECO6_FAULTS_BENCH)/src/model/orillia_dbc_model_pkg.sv $(ECO6_FAULTS_BENCH)/src/tb/orillia_dbc_tb.sv \
	  > $(ECO6_FAULTS_BENCH)/build.log 2>&1 || { grep -m 10 '%Error' $(ECO6_FAULTS_BENCH)/build.log; exit 1; }
	@status=0; \
	for run in $(ECO6_CASE_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(ECO6_FAULTS_BENCH)/verilator/Vorillia_dbc_tb +test=$$run +seed=$(ECO6_SEED) +period_ns=$(ECO6_PERIOD) \
	    +verilator+error+limit+100000 > $(ECO6_FAULTS_BENCH)/logs/$$run.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  failures=$$(grep -c 'Assertion failed' $(ECO6_FAULTS_BENCH)/logs/$$run.log); \
	  others=$$(grep 'Assertion failed' $(ECO6_FAULTS_BENCH)/logs/$$run.log | grep -v -c ': case '); \
	  printf '%-10s %6.2f s  %s, %s failures, %s of them outside the cases\n' $$run $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -v '^- ' $(ECO6_FAULTS_BENCH)/logs/$$run.log | grep -E '^BENCH|watchdog' | tail -n 1)" $$failures $$others; \
	done; \
	for case in $(ECO6_CASES); do \
	  run=$${case%%:*}; name=$${case#*:}; \
	  verdict=$$(sed -n "s/^CASE $$name //p" $(ECO6_FAULTS_BENCH)/logs/$$run.log); \
	  first=$$(grep -m 1 "Assertion failed.*: case $$name: " $(ECO6_FAULTS_BENCH)/logs/$$run.log | sed "s/.*: case $$name: //" | cut -c 1-150); \
	  printf 'case %-38s %-8s %s\n' $$name $$run "$${verdict:-no verdict}"; \
	  [ -z "$$first" ] || printf '  first: %s\n' "$$first"; \
	  case " $(ECO6_KEPT_CASES) " in \
	    *" $$case "*) [ "$$verdict" = "PASS" ] || status=1;; \
	    *) case "$$verdict" in FAIL*) ;; *) status=1;; esac;; \
	  esac; \
	done; \
	for run in $(ECO6_CASE_RUNS); do \
	  grep 'Assertion failed' $(ECO6_FAULTS_BENCH)/logs/$$run.log | grep -v ': case ' \
	    | sed "s/.*Assertion failed in [^ ]* \[[0-9.]* ns\] [a-z_]*: /  outside the cases ($$run): /; s/ [0-9]*$$//" \
	    | cut -c 1-150 | sort | uniq -c; \
	done; \
	if [ $$status != 0 ]; then echo "FAIL: a case of the mend has the wrong verdict or none on release 2.4's RTL"; \
	else echo "every new case of the mend fails on release 2.4's RTL, and the kept endings pass"; fi; \
	exit $$status
