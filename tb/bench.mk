# Testbench runs of ofdm_ilv
#
# make bench          every run in Verilator, as sign-off builds it
# make bench-random  every run in Verilator from random and all-ones register states
# make bench-sim      every run in the project's four-state simulator
# make bench-one BENCH_RUN=apply   one run in Verilator

ifndef SIMULATE
include tools/tools.mk
endif

BENCH_DIR     := build/bench
BENCH_TOP     := ofdm_ilv_tb
BENCH_FILES   := tb/ofdm_ilv_tb_pkg.sv tb/ofdm_ilv_tb.sv
BENCH_MODELS  := $(wildcard tb/models/*.v)
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD  := 12.207
BENCH_THREADS := 4

# Runs as NAME or NAME/SEED, in the order of the sign-off configuration
BENCH_RUNS := workload backpressure/1 apply framing core_reset apb_reset both_resets errors depths queue_hold worst pauses

bench_args = +test=$(word 1,$(subst /, ,$(1)))$(if $(word 2,$(subst /, ,$(1))), +seed=$(word 2,$(subst /, ,$(1))))

BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-one bench-random bench-sim

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Run every entry, then fail if any run did not end with BENCH PASS
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%/*}; args="+test=$$name"; \
	  case $$run in */*) args="$$args +seed=$${run##*/}";; esac; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr / _).log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-16s pass  %6d ms\n' $$run $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-16s FAIL  %6d ms  %s\n' $$run $$milliseconds $$log; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Start every register and memory from random values, three seeds, then from all ones
BENCH_RANDOM_BINARY := $(BENCH_DIR)/random/$(BENCH_TOP)
BENCH_STARTS := 2/1 2/2 2/3 1/1

$(BENCH_RANDOM_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/random
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/random -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/random_build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/random_build.log; exit 1; }

bench-random: $(BENCH_RANDOM_BINARY)
	@passed=0; failed=0; \
	for start in $(BENCH_STARTS); do \
	  for run in $(BENCH_RUNS); do \
	    name=$${run%%/*}; args="+test=$$name"; \
	    case $$run in */*) args="$$args +seed=$${run##*/}";; esac; \
	    log=$(BENCH_DIR)/random_$$(echo $$run | tr / _)_start$$(echo $$start | tr / _).log; \
	    $(BENCH_RANDOM_BINARY) $$args +period_ns=$(BENCH_PERIOD) +verilator+rand+reset+$${start%%/*} \
	      +verilator+seed+$${start##*/} > $$log 2>&1; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); printf '%-16s start %s  FAIL  %s\n' $$run $$start $$log; \
	    fi; \
	  done; \
	done; \
	echo "bench-random: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) $(call bench_args,$(BENCH_RUN)) +period_ns=$(BENCH_PERIOD)

# Four-state runs, one compile and run each
$(BENCH_DIR)/bench.f: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' --timescale 1ns/1ps $(abspath $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)) > $@

bench-sim: $(BENCH_DIR)/bench.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%/*}; args="+test=$$name"; \
	  case $$run in */*) args="$$args +seed=$${run##*/}";; esac; \
	  log=$(BENCH_DIR)/four_state_$$(echo $$run | tr / _).log; \
	  $(SIMULATE) -f $(BENCH_DIR)/bench.f --top $(BENCH_TOP) --threads $(BENCH_THREADS) $$args \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-16s pass\n' $$run; \
	  else \
	    failed=$$((failed + 1)); printf '%-16s FAIL  exit %s  %s\n' $$run $$status $$log; \
	  fi; \
	done; \
	echo "bench-sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
