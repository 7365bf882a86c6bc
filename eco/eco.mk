# Stepping B of ofdm_ilv

# Settings
# ECO_BASE is the folder of stepping A's routed database, and ECO_CHANGES the changes that are made on it.
ECO_BUILD ?= build/ofdm_ilv_b
ECO_BASE ?= $(FLOW_BUILD)
ECO_CHANGES ?= a b
ECO_RTL := $(ECO_BUILD)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))
ECO_PATCHES := $(foreach change,$(ECO_CHANGES),eco/change_$(change).patch)
ECO_SCRIPTS := flow/eco.tcl $(foreach change,$(ECO_CHANGES),flow/eco_change_$(change).tcl)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SUMS := $(ECO_BUILD)/sums
$(shell mkdir -p $(ECO_SUMS) && echo '$(ECO_CHANGES) $(abspath $(ECO_BASE))' | cmp -s - $(ECO_SUMS)/eco.settings \
	|| echo '$(ECO_CHANGES) $(abspath $(ECO_BASE))' > $(ECO_SUMS)/eco.settings)

.PHONY: eco-rtl eco-tb eco-synth eco eco-layout eco-report eco-gds eco-equiv eco-xor eco-xor-bad eco-bench

# Everything that stepping B's sign-off reads
# The patched RTL, bench and netlist, the changed database, netlist and DEF, and the GDS, all built from stepping
# A's routed database, which its own flow builds first.
eco: eco-rtl eco-tb eco-synth eco-layout eco-gds

# Patched copy of the RTL
eco-rtl: $(ECO_RTL)/patched
$(ECO_RTL)/patched: $(RTL_FILES) $(ECO_PATCHES) $(ECO_SUMS)/eco.settings
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	@echo "$(ECO_PATCHES)" > $@

# Patched copy of stepping A's bench, which reads bit 3 of IRQ_STATUS and IRQ_MASK as stepping B defines it
ECO_TB := $(ECO_BUILD)/tb
ECO_TB_PATCHES := eco/bench_b.patch
eco-tb: $(ECO_TB)/patched
$(ECO_TB)/patched: tb/ofdm_ilv_tb.sv $(ECO_TB_PATCHES)
	@rm -rf $(ECO_TB) && mkdir -p $(ECO_TB)
	cp tb/ofdm_ilv_tb.sv $(ECO_TB)/
	for patch in $(ECO_TB_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	@echo "$(ECO_TB_PATCHES)" > $@

# Synthesis of the patched RTL, the netlist that stepping B is proved against
eco-synth: $(ECO_RTL)/patched
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=$(ECO_RTL)

# Metal-only changes on the routed base
eco-layout: $(ECO_BUILD)/final.odb
$(ECO_BUILD)/final.odb: $(ECO_BASE)/final.odb $(ECO_SCRIPTS) $(FLOW_SETUP) $(ECO_SUMS)/eco.settings
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_CHANGES="$(ECO_CHANGES)" \
		$(call place_and_route,flow/eco.tcl,$(ECO_LOGS)/eco.log) || { grep -h "Error\|^eco:" $(ECO_LOGS)/eco.log; exit 1; }
	@grep -h "^eco:" $(ECO_LOGS)/eco.log

# Extraction and timing of stepping B, and the worst paths through each changed cell
eco-report: $(ECO_BUILD)/final.rpt $(ECO_BUILD)/eco_paths.rpt
$(ECO_BUILD)/final.rpt: $(ECO_BUILD)/final.odb flow/report.tcl
	FLOW_BUILD=$(ECO_BUILD) $(call place_and_route,flow/report.tcl,$(ECO_LOGS)/report.log)
	@cat $@

$(ECO_BUILD)/eco_paths.rpt: $(ECO_BUILD)/final.rpt flow/eco_report.tcl
	FLOW_BUILD=$(ECO_BUILD) ECO_REPORT=$(ECO_BUILD)/eco.rpt \
		$(call place_and_route,flow/eco_report.tcl,$(ECO_LOGS)/eco_report.log) \
		|| { grep -h "Error" $(ECO_LOGS)/eco_report.log; exit 1; }
	@grep -h "^eco report:" $(ECO_LOGS)/eco_report.log

# GDS of stepping B
eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(FLOW_LAYOUT_TECH) flow/gds.py
	klayout -zz -rd tech=$(FLOW_LAYOUT_TECH) -rd def=$(ECO_BUILD)/final.def -rd gds="$(FLOW_CELL_GDS) $(FLOW_SRAM_GDS)" \
		-rd out=$@ -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_LOGS)/gds.log

# Equivalence of stepping B's routed netlist with the patched RTL
ECO_EQUIV := $(ECO_BUILD)/equiv
eco-equiv: $(ECO_EQUIV)/equiv.rpt
$(ECO_EQUIV)/in/ref.v: $(ECO_RTL)/patched $(FLOW_SRAM_LIB)
	@mkdir -p $(@D) $(ECO_LOGS)
	$(call write_reference,$(FLOW_TOP),$(FLOW_CELL_LIB) $(FLOW_SRAM_LIB),$(EQUIV_PORTS_LEFT_OUT),$@,$(ECO_RTL_FILES)) \
		> $(ECO_LOGS)/equiv_reference.log 2>&1 || { tail -20 $(ECO_LOGS)/equiv_reference.log; exit 1; }

$(ECO_EQUIV)/in/net.v: $(ECO_BUILD)/final.odb flow/netlist.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO_BUILD) NETLIST_STAGE=final NETLIST_FILE=$@ NETLIST_DROP_PORTS="$(EQUIV_PORTS_LEFT_OUT)*" \
		$(call place_and_route,flow/netlist.tcl,$(ECO_LOGS)/equiv_netlist.log)

$(ECO_EQUIV)/equiv.rpt: $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/net.v $(EQUIV_JOB)
	@rm -rf $(ECO_EQUIV)/in/stages $@
	cp -r $(ECO_BASE)/synth/stages $(ECO_EQUIV)/in/stages
	cp $(FLOW_CELL_LIB) $(ECO_EQUIV)/in/cells.lib
	cp $(FLOW_SRAM_LIB) $(ECO_EQUIV)/in/sram.lib
	cp $(EQUIV_JOB) $(ECO_EQUIV)/job.yaml
	@echo "equivalence of stepping B with the patched RTL, changes $(ECO_CHANGES)"
	@start=$$(date +%s); \
	$(call prove,$(ECO_EQUIV),$(abspath $(ECO_EQUIV))/run.log); status=$$?; \
	grep -h "Verdict" $(ECO_EQUIV)/run.log | sed 's/.*Verdict/Verdict/' > $@.new; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.new; cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $@.new; echo "equivalence FAIL"; exit 1; fi; mv $@.new $@

# Base layers of both steppings, which must be equal
eco-xor: $(ECO_BUILD)/final.gds $(ECO_BASE)/final.gds checks/base_layers.py
	klayout -b -rd base=$(ECO_BASE)/final.gds -rd changed=$(ECO_BUILD)/final.gds -r checks/base_layers.py

# The same check on a copy of stepping B with one shape moved on poly, which must fail
eco-xor-bad: $(ECO_BUILD)/final.gds $(ECO_BASE)/final.gds checks/base_layers.py
	klayout -b -rd base=$(ECO_BASE)/final.gds -rd changed=$(ECO_BUILD)/final.gds -rd damage=66/20 \
		-r checks/base_layers.py; status=$$?; \
	if [ $$status -eq 0 ]; then echo "eco-xor-bad: the check passed a damaged layout"; exit 1; fi; \
	echo "eco-xor-bad: the check failed on the damaged layout, as it should"

# Stepping B's bench runs on the patched RTL
# Stepping A's bench runs from its patched copy, and then stepping B's own bench. Stepping A's RTL fails the errors
# and apb_reset runs and the own bench's buffer_error and thresholds runs, which shows what they check:
# make eco-bench ECO_BENCH_RTL=rtl.
ECO_BENCH_RTL ?= $(ECO_RTL)
ECO_BENCH_RUNS ?= $(BENCH_RUNS)
ECO_BENCH_OWN_RUNS ?= buffer_error thresholds held_queue
ECO_BENCH_BUILD := $(ECO_BUILD)/bench
ECO_BENCH_FILES = $(wildcard tb/models/*.v) $(addprefix $(ECO_BENCH_RTL)/,$(notdir $(RTL_FILES)))
ECO_BENCH_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4
eco-bench: $(ECO_RTL)/patched $(ECO_TB)/patched
	@rm -rf $(ECO_BENCH_BUILD) && mkdir -p $(ECO_BENCH_BUILD)
	@echo "stepping B bench on $(ECO_BENCH_RTL)"
	@$(ECO_BENCH_VERILATOR) --top-module ofdm_ilv_tb --Mdir $(ECO_BENCH_BUILD)/a -o sim $(ECO_BENCH_FILES) \
		tb/ofdm_ilv_tb_pkg.sv $(ECO_TB)/ofdm_ilv_tb.sv > $(ECO_BENCH_BUILD)/build_a.log 2>&1 \
		|| { tail -20 $(ECO_BENCH_BUILD)/build_a.log; exit 1; }
	@$(ECO_BENCH_VERILATOR) --top-module ofdm_ilv_b_tb --Mdir $(ECO_BENCH_BUILD)/b -o sim $(ECO_BENCH_FILES) \
		tb/ofdm_ilv_tb_pkg.sv tb/ofdm_ilv_b_tb.sv > $(ECO_BENCH_BUILD)/build_b.log 2>&1 \
		|| { tail -20 $(ECO_BENCH_BUILD)/build_b.log; exit 1; }
	@failed=""; \
	for run in $(addprefix a:,$(ECO_BENCH_RUNS)) $(addprefix b:,$(ECO_BENCH_OWN_RUNS)); do \
		bench=$${run%%:*}; run=$${run#*:}; name=$${run%%/*}; args="+test=$$name"; \
		case $$run in */*) args="$$args +seed=$${run##*/}";; esac; \
		log=$(ECO_BENCH_BUILD)/$$bench-$$(echo $$run | tr / _).log; \
		start=$$(date +%s%N); \
		timeout 300 $(ECO_BENCH_BUILD)/$$bench/sim $$args +period_ns=12.207 > $$log 2>&1; \
		milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
		if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
			printf '%s %-16s pass  %6d ms\n' $$bench $$run $$milliseconds; \
			grep '^FIGURE' $$log | sed 's/^/    /'; \
		else \
			printf '%s %-16s FAIL  %6d ms  %s\n' $$bench $$run $$milliseconds $$log; failed="$$failed $$run"; \
			grep -h "ERROR" $$log | head -5 | sed 's/^/    /'; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench FAIL:$$failed"; exit 1; fi; \
	echo "eco-bench: every run passed"
