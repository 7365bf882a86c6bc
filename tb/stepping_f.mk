# Stepping F's benches and lockstep
#
# make f-tb             stepping A's bench patched for stepping F's register map
# make f-bench          the patched bench, stepping B's and stepping F's own benches on stepping F's RTL
# make f-bench F_BENCH_RTL=build/ofdm_ilv_e/rtl F_BENCH_MUST_FAIL=f
#                       the same on stepping E's RTL, where every run of stepping F's own bench must fail
# make f-bench-gates    the reset runs of stepping F's own bench on the synthesized netlist (F_GATE_RUNS=all: every run)
# make f-lockstep       stepping F beside stepping E on every run of the design's bench and stepping B's own bench
# make f-lockstep-bad   the same on a wrong copy of stepping F, which the lockstep must catch

# Patched copy of stepping A's bench
# Stepping B's patch as stepping E's bench has it, then stepping F's, which reads the framing counters at 0x040
# and 0x044 where stepping E returns a slave error.
F_TB := $(F_BUILD)/tb
F_TB_PATCHES := eco/bench_b.patch eco/bench_f.patch

.PHONY: f-tb f-bench f-bench-gates f-lockstep f-lockstep-bad

f-tb: $(F_TB)/patched
$(F_TB)/patched: tb/ofdm_ilv_tb.sv $(F_TB_PATCHES)
	@rm -rf $(F_TB) && mkdir -p $(F_TB)
	cp tb/ofdm_ilv_tb.sv $(F_TB)/
	for patch in $(F_TB_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(F_BUILD) < $$patch || exit 1; done
	@echo "$(F_TB_PATCHES)" > $@

# Runs of the three benches as BENCH:NAME or BENCH:NAME/SEED
# a is the design's bench as patched, b stepping B's own bench and f stepping F's own bench.
F_OWN_TB := tb/ofdm_ilv_f_tb.sv
F_OWN_RUNS := discards short_symbols saturation clear core_reset apb_reset both_resets one_cell
F_BENCH_RUNS := $(addprefix a:,$(BENCH_RUNS)) $(addprefix b:,$(LOCKSTEP_OWN_RUNS)) $(addprefix f:,$(F_OWN_RUNS))
F_BENCH_JOBS := 4
F_BENCH_TIMEOUT := 600

# Bench runs on stepping F's RTL or on another copy
# Only the benches that the runs name are built, so that F_BENCH_RUNS=f:clear builds the own bench alone.
F_BENCH_RTL ?= $(F_RTL)
F_BENCH_MUST_FAIL ?=
F_BENCH_BUILD := $(F_BUILD)/bench/rtl
F_BENCH_SOURCES = $(wildcard tb/models/*.v) $(sort $(wildcard $(F_BENCH_RTL)/*.sv))
F_BENCH_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4

# $(call f_bench_build,TOP,FOLDER,BENCH_FILES)
define f_bench_build
	@$(F_BENCH_VERILATOR) --top-module $(1) --Mdir $(F_BENCH_BUILD)/$(2) -o sim $(F_BENCH_SOURCES) \
		tb/ofdm_ilv_tb_pkg.sv $(3) > $(F_BENCH_BUILD)/build_$(2).log 2>&1 \
		|| { tail -20 $(F_BENCH_BUILD)/build_$(2).log; echo "f-bench FAIL: $(1) did not build"; exit 1; }
endef

f-bench: $(F_RTL)/patched $(F_TB)/patched
	@[ -n "$$(ls $(F_BENCH_RTL)/*.sv 2> /dev/null)" ] || { echo "f-bench FAIL: no RTL in $(F_BENCH_RTL)"; exit 1; }
	@rm -rf $(F_BENCH_BUILD) && mkdir -p $(F_BENCH_BUILD)
	@echo "f-bench: building the benches of $(words $(F_BENCH_RUNS)) runs on $(F_BENCH_RTL)"
	$(if $(filter a:%,$(F_BENCH_RUNS)),$(call f_bench_build,ofdm_ilv_tb,a,$(F_TB)/ofdm_ilv_tb.sv))
	$(if $(filter b:%,$(F_BENCH_RUNS)),$(call f_bench_build,ofdm_ilv_b_tb,b,tb/ofdm_ilv_b_tb.sv))
	$(if $(filter f:%,$(F_BENCH_RUNS)),$(call f_bench_build,ofdm_ilv_f_tb,f,$(F_OWN_TB)))
	@python3 tb/stepping_f_runs.py --name f-bench --jobs $(F_BENCH_JOBS) --timeout $(F_BENCH_TIMEOUT) \
		--period $(BENCH_PERIOD) --logs $(F_BENCH_BUILD)/logs $(if $(F_BENCH_MUST_FAIL),--must-fail $(F_BENCH_MUST_FAIL)) \
		$(foreach bench,a b f,$(if $(filter $(bench):%,$(F_BENCH_RUNS)),--bench $(bench)=$(F_BENCH_BUILD)/$(bench)/sim)) \
		$(F_BENCH_RUNS)

# Bench runs on a netlist
# The kit's cell models come in as a library, with the testbench's clock gate and SRAM models in their place, as the
# netlist checks take them. The reset runs are the default, because the held count must reach the APB adder whole
# through a core reset in the netlist too.
F_GATE_NETLIST ?= $(F_BUILD)/synth/ofdm_ilv.v
F_GATE_RUNS ?= f:core_reset f:apb_reset f:both_resets
F_GATE_BUILD := $(F_BUILD)/bench/gates

f-bench-gates: $(F_TB)/patched
	@[ -f $(F_GATE_NETLIST) ] || { echo "f-bench-gates FAIL: no netlist $(F_GATE_NETLIST), run make f-synth"; exit 1; }
	@rm -rf $(F_GATE_BUILD) && mkdir -p $(F_GATE_BUILD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(abspath $(CHECKS_PRIMITIVES)) -v $(abspath $(CHECKS_CELLS)) \
		$(abspath $(CHECKS_MODELS) $(F_GATE_NETLIST) tb/ofdm_ilv_tb_pkg.sv) > $(F_GATE_BUILD)/netlist.f
	@echo "f-bench-gates: $(F_GATE_NETLIST)"
	@python3 tb/stepping_f_runs.py --name f-bench-gates --jobs $(F_BENCH_JOBS) --timeout $(F_BENCH_TIMEOUT) \
		--period $(BENCH_PERIOD) --logs $(F_GATE_BUILD)/logs \
		--bench "a=$(SIMULATE) -f $(F_GATE_BUILD)/netlist.f $(F_TB)/ofdm_ilv_tb.sv --top ofdm_ilv_tb --threads 1" \
		--bench "b=$(SIMULATE) -f $(F_GATE_BUILD)/netlist.f tb/ofdm_ilv_b_tb.sv --top ofdm_ilv_b_tb --threads 1" \
		--bench "f=$(SIMULATE) -f $(F_GATE_BUILD)/netlist.f $(F_OWN_TB) --top ofdm_ilv_f_tb --threads 1" \
		$(if $(filter all,$(F_GATE_RUNS)),$(F_BENCH_RUNS),$(F_GATE_RUNS))

# Lockstep of stepping F beside stepping E
# Stepping E drives the ports that the design's bench sees, as stepping E's bench copy expects a slave error at 0x040.
# Stepping F runs on the same inputs and is compared at every output port in every cycle. Its response to an access
# to 0x040 or 0x044 may differ, and is counted apart.
F_LOCKSTEP := $(F_BUILD)/lockstep
F_LOCKSTEP_F_RTL ?= $(F_RTL)
F_LOCKSTEP_WORK ?= $(F_LOCKSTEP)/run
F_LOCKSTEP_RUNS ?= $(addprefix a:,$(BENCH_RUNS)) $(addprefix b:,$(LOCKSTEP_OWN_RUNS))
F_LOCKSTEP_EXPECT ?= pass
F_LOCKSTEP_NAME ?= f-lockstep
F_LOCKSTEP_TOP := tb/ofdm_ilv_f_lockstep.sv
F_LOCKSTEP_E_TB := $(F_LOCKSTEP)/tb

# Wrong copy of stepping F and the runs that must catch it
F_LOCKSTEP_BAD_PATCH := tests/lockstep/f_read_unselected.patch
F_LOCKSTEP_BAD_RUNS := a:framing a:core_reset
F_LOCKSTEP_BAD := $(F_LOCKSTEP)/bad

$(F_LOCKSTEP_E_TB)/patched: tb/ofdm_ilv_tb.sv eco/bench_b.patch
	@rm -rf $(F_LOCKSTEP_E_TB) && mkdir -p $(F_LOCKSTEP_E_TB)
	cp tb/ofdm_ilv_tb.sv $(F_LOCKSTEP_E_TB)/
	patch -p1 -s --no-backup-if-mismatch -d $(F_LOCKSTEP) < eco/bench_b.patch
	@echo "eco/bench_b.patch" > $@

# Rename the modules of both steppings
# Both copies are made afresh and kept only when they differ, so that an unchanged source builds nothing again.
$(F_LOCKSTEP_WORK)/sources: $(F_RTL)/patched tb/lockstep/prefix.py lockstep-force
	@[ -n "$$(ls $(F_LOCKSTEP_F_RTL)/*.sv 2> /dev/null)" ] || { echo "$(F_LOCKSTEP_NAME) FAIL: no RTL in $(F_LOCKSTEP_F_RTL)"; exit 1; }
	@rm -rf $(F_LOCKSTEP_WORK)/next && mkdir -p $(F_LOCKSTEP_WORK)/next
	@python3 tb/lockstep/prefix.py --prefix e_ --out $(F_LOCKSTEP_WORK)/next/e $(E_RTL_FILES)
	@python3 tb/lockstep/prefix.py --prefix f_ --out $(F_LOCKSTEP_WORK)/next/f $(F_LOCKSTEP_F_RTL)/*.sv
	@if diff -rq $(F_LOCKSTEP_WORK)/next $(F_LOCKSTEP_WORK)/rtl > /dev/null 2>&1 && [ -f $@ ]; then \
	  rm -rf $(F_LOCKSTEP_WORK)/next; \
	else \
	  rm -rf $(F_LOCKSTEP_WORK)/rtl && mv $(F_LOCKSTEP_WORK)/next $(F_LOCKSTEP_WORK)/rtl && echo "$(F_LOCKSTEP_F_RTL)" > $@; \
	fi

# $(call f_lockstep_build,TOP,BENCH_FILES)
define f_lockstep_build
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "$(F_LOCKSTEP_NAME): building $(1) with stepping E and stepping F from $(F_LOCKSTEP_F_RTL)"
	@$(LOCKSTEP_VERILATOR) --top-module $(1) -Mdir $(@D) -o $(1) $(LOCKSTEP_MODELS) $(F_LOCKSTEP_WORK)/rtl/e/*.sv \
	  $(F_LOCKSTEP_WORK)/rtl/f/*.sv $(F_LOCKSTEP_TOP) $(2) > $(@D).log 2>&1 \
	  || { tail -30 $(@D).log; echo "$(F_LOCKSTEP_NAME) FAIL: $(1) did not build"; exit 1; }
endef

$(F_LOCKSTEP_WORK)/a/ofdm_ilv_tb: $(F_LOCKSTEP_WORK)/sources $(F_LOCKSTEP_TOP) $(LOCKSTEP_MODELS) \
		tb/ofdm_ilv_tb_pkg.sv $(F_LOCKSTEP_E_TB)/patched
	$(call f_lockstep_build,ofdm_ilv_tb,tb/ofdm_ilv_tb_pkg.sv $(F_LOCKSTEP_E_TB)/ofdm_ilv_tb.sv)

$(F_LOCKSTEP_WORK)/b/ofdm_ilv_b_tb: $(F_LOCKSTEP_WORK)/sources $(F_LOCKSTEP_TOP) $(LOCKSTEP_MODELS) \
		tb/ofdm_ilv_tb_pkg.sv tb/ofdm_ilv_b_tb.sv
	$(call f_lockstep_build,ofdm_ilv_b_tb,tb/ofdm_ilv_tb_pkg.sv tb/ofdm_ilv_b_tb.sv)

# Every run, then the responses to framing counter accesses that differed in each
f-lockstep: $(F_LOCKSTEP_WORK)/a/ofdm_ilv_tb $(F_LOCKSTEP_WORK)/b/ofdm_ilv_b_tb
	@rm -rf $(F_LOCKSTEP_WORK)/logs
	@python3 tb/lockstep/run.py --name $(F_LOCKSTEP_NAME) --expect $(F_LOCKSTEP_EXPECT) --jobs $(LOCKSTEP_JOBS) \
	  --timeout $(LOCKSTEP_TIMEOUT) --period $(LOCKSTEP_PERIOD) --logs $(F_LOCKSTEP_WORK)/logs \
	  --bench a=$(F_LOCKSTEP_WORK)/a/ofdm_ilv_tb --bench b=$(F_LOCKSTEP_WORK)/b/ofdm_ilv_b_tb $(F_LOCKSTEP_RUNS)
	@for log in $(F_LOCKSTEP_WORK)/logs/*.log; do \
	  printf '%-24s %s\n' "$$(basename $$log .log)" "$$(grep -h '^LOCKSTEP allowed' $$log | sed 's/^LOCKSTEP //')"; \
	done

# Wrong copy of stepping F
# The copy returns the framing counters' bits in every read, whatever the address. The design's bench sees stepping E's
# ports and passes, so only the lockstep sees it, in the runs whose counters are not zero.
$(F_LOCKSTEP_BAD)/rtl/patched: $(F_RTL)/patched $(F_LOCKSTEP_BAD_PATCH)
	@rm -rf $(F_LOCKSTEP_BAD)/rtl && mkdir -p $(F_LOCKSTEP_BAD)/rtl
	@cp $(F_RTL)/*.sv $(F_LOCKSTEP_BAD)/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(F_LOCKSTEP_BAD) < $(F_LOCKSTEP_BAD_PATCH)
	@echo "$(F_LOCKSTEP_BAD_PATCH)" > $@

f-lockstep-bad: $(F_LOCKSTEP_BAD)/rtl/patched
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) f-lockstep \
	  F_LOCKSTEP_NAME=f-lockstep-bad F_LOCKSTEP_EXPECT=mismatch F_LOCKSTEP_F_RTL=$(F_LOCKSTEP_BAD)/rtl \
	  F_LOCKSTEP_WORK=$(F_LOCKSTEP_BAD)/run F_LOCKSTEP_RUNS="$(F_LOCKSTEP_BAD_RUNS)"
