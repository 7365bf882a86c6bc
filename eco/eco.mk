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

.PHONY: eco-rtl eco-synth eco eco-layout eco-report eco-gds eco-equiv eco-xor eco-xor-bad eco-bench

# Everything that stepping B's sign-off reads
# The patched RTL and its netlist, the changed database, netlist and DEF, and the GDS, all built from stepping A's
# routed database, which its own flow builds first.
eco: eco-rtl eco-synth eco-layout eco-gds

# Patched copy of the RTL
eco-rtl: $(ECO_RTL)/patched
$(ECO_RTL)/patched: $(RTL_FILES) $(ECO_PATCHES) $(ECO_SUMS)/eco.settings
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	@echo "$(ECO_PATCHES)" > $@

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

# Stepping B's own bench runs on the patched RTL
# Stepping A's RTL fails both runs, which shows what they check: make eco-bench ECO_BENCH_RTL=rtl.
ECO_BENCH_RTL ?= $(ECO_RTL)
ECO_BENCH_RUNS := buffer_error thresholds
ECO_BENCH_BUILD := $(ECO_BUILD)/bench
ECO_BENCH_FILES = $(addprefix $(ECO_BENCH_RTL)/,$(notdir $(RTL_FILES)))
eco-bench: $(ECO_RTL)/patched
	@rm -rf $(ECO_BENCH_BUILD) && mkdir -p $(ECO_BENCH_BUILD)
	@echo "stepping B bench on $(ECO_BENCH_RTL)"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
		--top-module ofdm_ilv_b_tb --Mdir $(ECO_BENCH_BUILD)/obj -o sim $(wildcard tb/models/*.v) \
		tb/ofdm_ilv_tb_pkg.sv tb/ofdm_ilv_b_tb.sv $(ECO_BENCH_FILES) > $(ECO_BENCH_BUILD)/build.log 2>&1 \
		|| { tail -20 $(ECO_BENCH_BUILD)/build.log; exit 1; }
	@failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
		timeout 300 $(ECO_BENCH_BUILD)/obj/sim +test=$$run +period_ns=12.207 > $(ECO_BENCH_BUILD)/$$run.log 2>&1; \
		grep -h "ERROR\|^FIGURE" $(ECO_BENCH_BUILD)/$$run.log | head -5; \
		if grep -qx "BENCH PASS" $(ECO_BENCH_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(ECO_BENCH_BUILD)/$$run.log; then \
			echo "run $$run passed"; else echo "run $$run FAILED"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench FAIL:$$failed"; exit 1; fi
