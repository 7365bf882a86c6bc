# Netlist checks of ofdm_ilv

ifndef SIMULATE
include tools/tools.mk
endif

# Settings
# CHECKS_DATABASE picks the layout that the netlist is written from, the placed one unless set.
FLOW_BUILD ?= build/ofdm_ilv
CHECKS_DATABASE ?= $(FLOW_BUILD)/4_place.odb
CHECKS_SCAN_REPORT ?= $(FLOW_BUILD)/scan_chains.rpt
CHECKS_DIR := build/checks/$(notdir $(patsubst %/,%,$(dir $(CHECKS_DATABASE))))_$(basename $(notdir $(CHECKS_DATABASE)))
CHECKS_NETLIST := $(CHECKS_DIR)/netlist.v
CHECKS_THREADS := 4
CHECKS_TIMEOUT := 600

# Cell models
# The kit's functional models come in as a library, so the clock gate models of the testbench take their place.
CHECKS_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_PRIMITIVES := $(CHECKS_CELL_DIR)/primitives.v
CHECKS_CELLS := $(CHECKS_CELL_DIR)/sky130_fd_sc_hd.v
CHECKS_MODELS := $(wildcard tb/models/*.v)
CHECKS_LIBRARY := $(CHECKS_PRIMITIVES) $(CHECKS_CELLS) $(CHECKS_MODELS)
CHECKS_CHAINS := +chains=$(abspath $(CHECKS_SCAN_REPORT))

.PHONY: scan-check reset-x-check netlist-checks-bad

# Netlist of the chosen database, without taps and fill
$(CHECKS_NETLIST): $(CHECKS_DATABASE) checks/netlist.tcl flow/cells.tcl
	@mkdir -p $(@D)
	CHECKS_DATABASE=$(CHECKS_DATABASE) CHECKS_NETLIST=$@ \
		$(call place_and_route,checks/netlist.tcl,$(CHECKS_DIR)/netlist.log) \
		|| { tail -20 $(CHECKS_DIR)/netlist.log; exit 1; }
	@grep -h "^netlist:" $(CHECKS_DIR)/netlist.log

# File list of one netlist run: $(call checks_files,NETLIST,TESTBENCH,LIST)
define checks_files
	@mkdir -p $(dir $(3))
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(abspath $(CHECKS_PRIMITIVES)) \
		-v $(abspath $(CHECKS_CELLS)) $(abspath $(CHECKS_MODELS) $(1) $(2)) > $(3)
endef

# One netlist run: $(call checks_run,TOP,LIST,PLUSARGS,LOG,WORD)
# The run passes only if the simulator exits 0 and its last verdict line is WORD PASS. A time-out, a crash or a
# missing verdict is a failure.
define checks_run
	echo "$(1): log $(4)"; \
	start=$$(date +%s); \
	timeout $(CHECKS_TIMEOUT) $(SIMULATE) -f $(2) --top $(1) --threads $(CHECKS_THREADS) $(3) 2>&1 | tee $(4) \
		| grep --line-buffered -iE '^($(5)|FAIL)[ :_]'; \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(grep -E '^$(5) (PASS|FAIL)$$' $(4) | tail -1); \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "$(5) PASS" ]
endef

# Scan shift through every chain
scan-check: $(CHECKS_NETLIST) $(CHECKS_SCAN_REPORT) checks/scan_shift_tb.sv $(CHECKS_LIBRARY)
	$(call checks_files,$(CHECKS_NETLIST),checks/scan_shift_tb.sv,$(CHECKS_DIR)/scan_shift.f)
	@$(call checks_run,scan_shift_tb,$(CHECKS_DIR)/scan_shift.f,$(CHECKS_CHAINS),$(CHECKS_DIR)/scan_shift.log,SCAN) \
		|| { echo "scan-check FAIL"; exit 1; }

# Control outputs after reset
reset-x-check: $(CHECKS_NETLIST) checks/reset_x_tb.sv $(CHECKS_LIBRARY)
	$(call checks_files,$(CHECKS_NETLIST),checks/reset_x_tb.sv,$(CHECKS_DIR)/reset_x.f)
	@$(call checks_run,reset_x_tb,$(CHECKS_DIR)/reset_x.f,,$(CHECKS_DIR)/reset_x.log,RESET_X) \
		|| { echo "reset-x-check FAIL"; exit 1; }

# Both checks on broken copies of the netlist, each of which must fail
# The last flop of chain 3 has its scan input tied low, and the flop behind apb_pslverr, which holds its value while
# the bus is idle, has its reset tied off.
CHECKS_CUT_NETLIST := $(CHECKS_DIR)/bad/cut_chain.v
CHECKS_RESET_NETLIST := $(CHECKS_DIR)/bad/no_reset.v
CHECKS_RESET_FLOP := u_config_regs.apb_pslverr$$_DFFE_PP0P_
netlist-checks-bad: $(CHECKS_NETLIST) $(CHECKS_SCAN_REPORT) checks/tie_pin.tcl checks/scan_shift_tb.sv \
		checks/reset_x_tb.sv $(CHECKS_LIBRARY)
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh checks/tie_pin.tcl $(CHECKS_NETLIST) $(CHECKS_CUT_NETLIST) \
		"$$(awk '$$1 == "chain" && $$2 == 3 { print $$10 }' $(CHECKS_SCAN_REPORT))" SCD 0
	tclsh checks/tie_pin.tcl $(CHECKS_NETLIST) $(CHECKS_RESET_NETLIST) '$(CHECKS_RESET_FLOP)' RESET_B 1
	$(call checks_files,$(CHECKS_CUT_NETLIST),checks/scan_shift_tb.sv,$(CHECKS_DIR)/bad/scan_shift.f)
	$(call checks_files,$(CHECKS_RESET_NETLIST),checks/reset_x_tb.sv,$(CHECKS_DIR)/bad/reset_x.f)
	@failed=0; \
	if ( $(call checks_run,scan_shift_tb,$(CHECKS_DIR)/bad/scan_shift.f,$(CHECKS_CHAINS),$(CHECKS_DIR)/bad/scan_shift.log,SCAN) ); \
		then echo "FAIL scan-check passed a cut chain"; failed=1; fi; \
	grep -q '^SCAN FAIL$$' $(CHECKS_DIR)/bad/scan_shift.log || { echo "FAIL scan-check gave no verdict"; failed=1; }; \
	if ( $(call checks_run,reset_x_tb,$(CHECKS_DIR)/bad/reset_x.f,,$(CHECKS_DIR)/bad/reset_x.log,RESET_X) ); \
		then echo "FAIL reset-x-check passed a flop without reset"; failed=1; fi; \
	grep -q '^RESET_X FAIL$$' $(CHECKS_DIR)/bad/reset_x.log || { echo "FAIL reset-x-check gave no verdict"; failed=1; }; \
	if [ $$failed -eq 0 ]; then echo "netlist-checks-bad: both checks failed as they should"; fi; \
	[ $$failed -eq 0 ]

# Idle power against full load
# The bench's workload run on a routed netlist dumps every cell pin, the dump is cut into the windows that the run
# prints, and the cell power of each is taken at the typical corner. POWER_DATABASE is named by its absolute path as a
# prerequisite, so this check reads the database as it stands and never starts the layout flow again.
POWER_DATABASE ?= $(FLOW_BUILD)/final.odb
POWER_DIR := build/power/$(notdir $(patsubst %/,%,$(dir $(POWER_DATABASE))))_$(basename $(notdir $(POWER_DATABASE)))
POWER_LIMIT_PCT ?= 15
POWER_NETLIST := $(POWER_DIR)/netlist.v
POWER_DUMP := $(POWER_DIR)/workload.vcd
POWER_LOG := $(POWER_DIR)/workload.log
POWER_BENCH := tb/ofdm_ilv_tb_pkg.sv tb/ofdm_ilv_tb.sv checks/idle_power_top.sv
POWER_CLOCK := idle_power_top.bench.dut.clk
POWER_SCOPE := idle_power_top/bench/dut
POWER_PERIOD_NS = $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $(FLOW_CONSTRAINTS)/func.sdc)

# Windows as NAME:FIGURE, whose bounds the run prints as FIGURE_start_ns and FIGURE_end_ns
# The first is the full load and the others are the idle states, each judged against it.
POWER_WINDOWS := load:load reset:idle_reset configured:idle_configured after_workload:idle apb:idle_apb
POWER_STATES := $(filter-out load,$(foreach window,$(POWER_WINDOWS),$(firstword $(subst :, ,$(window)))))
POWER_STATE_WINDOWS := $(foreach state,$(POWER_STATES),$(state) $(POWER_DIR)/$(state).vcd)
POWER_IDLE_FIGURES := $(foreach window,$(filter-out load:%,$(POWER_WINDOWS)),\
	$(addprefix $(lastword $(subst :, ,$(window))),_start_ns _end_ns))

.PHONY: idle-power idle-power-bad

# One figure of a workload log: $(call power_figure,LOG,NAME)
power_figure = awk -v name=$(2) '$$1 == "FIGURE" && $$2 == name && $$3 ~ /^[0-9]+$$/ { value = $$3; count++ } \
	END { if (count != 1) { print "FAIL " count + 0 " figures " name " in $(1)" > "/dev/stderr"; exit 1 } \
	print value }' $(1)

# Power of the windows against the limit: $(call power_run,LOAD,STATES,FOLDER,LIMIT)
# STATES is a list of idle state names and windows.
power_run = POWER_DATABASE=$(POWER_DATABASE) POWER_LOAD_VCD=$(1) POWER_IDLE_VCDS="$(2)" POWER_SCOPE=$(POWER_SCOPE) \
	POWER_SPEF=$(3)/typical.spef POWER_REPORT=$(3)/idle_power.rpt POWER_LIMIT_PCT=$(4) \
	$(call place_and_route,checks/idle_power.tcl,$(3)/idle_power.log); status=$$?; \
	grep -h "^idle power\|^pass\|^FAIL\|Error" $(3)/idle_power.log; [ $$status -eq 0 ]

# Netlist of the routed database, without taps and fill
$(POWER_NETLIST): $(abspath $(POWER_DATABASE)) checks/netlist.tcl flow/cells.tcl
	@mkdir -p $(@D)
	CHECKS_DATABASE=$(POWER_DATABASE) CHECKS_NETLIST=$@ \
		$(call place_and_route,checks/netlist.tcl,$(POWER_DIR)/netlist.log) \
		|| { tail -20 $(POWER_DIR)/netlist.log; exit 1; }
	@grep -h "^netlist:" $(POWER_DIR)/netlist.log

# Workload run of the netlist with its dump
$(POWER_DUMP): $(POWER_NETLIST) $(POWER_BENCH) $(CHECKS_LIBRARY) $(FLOW_CONSTRAINTS)/func.sdc
	@test -n "$(POWER_PERIOD_NS)" || { echo "FAIL no clk period in $(FLOW_CONSTRAINTS)/func.sdc"; exit 1; }
	$(call checks_files,$(POWER_NETLIST),$(POWER_BENCH),$(POWER_DIR)/workload.f)
	@rm -f $@ $@.part
	@$(call checks_run,idle_power_top,$(POWER_DIR)/workload.f,+test=workload +period_ns=$(POWER_PERIOD_NS) \
		+dump=$(abspath $@.part),$(POWER_LOG),BENCH) || { echo "idle-power FAIL: the workload run failed"; exit 1; }
	@grep -h "^FIGURE" $(POWER_LOG)
	@mv $@.part $@

# Bounds of every window from the run's log: $(call power_bounds,LOG,OUTPUT)
# Each line of OUTPUT is NAME START_NS END_NS, and a missing or repeated figure stops it.
define power_bounds
	rm -f $(2); \
	for window in $(POWER_WINDOWS); do \
		start=$$($(call power_figure,$(1),$${window#*:}_start_ns)) || exit 1; \
		end=$$($(call power_figure,$(1),$${window#*:}_end_ns)) || exit 1; \
		echo "$${window%%:*} $$start $$end" >> $(2); \
	done
endef

# Windows of the dump, one file each
$(POWER_DIR)/windows.txt: $(POWER_DUMP) checks/vcd_window.py
	@( $(call power_bounds,$(POWER_LOG),$@.part) ) || { rm -f $@.part; exit 1; }
	@python3 checks/vcd_window.py $(POWER_DUMP) $(POWER_CLOCK) $(POWER_PERIOD_NS) \
		$$(awk '{ print $$2, $$3, "$(POWER_DIR)/" $$1 ".vcd" }' $@.part) || { rm -f $@.part; exit 1; }
	@mv $@.part $@

# Cell power of every window and each idle state against full load
idle-power: $(POWER_DIR)/windows.txt checks/idle_power.tcl
	@echo "idle-power: log $(POWER_DIR)/idle_power.log"
	@$(call power_run,$(POWER_DIR)/load.vcd,$(POWER_STATE_WINDOWS),$(POWER_DIR),$(POWER_LIMIT_PCT)) \
		|| { echo "idle-power FAIL"; exit 1; }

# The check on bad inputs, each of which must fail
# Every idle figure is taken out of a copy of the run's log in turn, and one is repeated. Then each idle state in
# turn is given the full-load window, and the check must fail on that state alone.
idle-power-bad: $(POWER_DIR)/windows.txt checks/idle_power.tcl
	@mkdir -p $(POWER_DIR)/bad
	@failed=0; \
	for figure in $(POWER_IDLE_FIGURES); do \
		echo "idle-power-bad: a log without $$figure"; \
		grep -v "^FIGURE $$figure " $(POWER_LOG) > $(POWER_DIR)/bad/workload.log; \
		if ( $(call power_bounds,$(POWER_DIR)/bad/workload.log,$(POWER_DIR)/bad/windows.txt) ); \
			then echo "FAIL a log without $$figure gave its windows"; failed=1; fi; \
	done; \
	echo "idle-power-bad: a log with idle_apb_start_ns twice"; \
	grep "^FIGURE idle_apb_start_ns " $(POWER_LOG) | cat $(POWER_LOG) - > $(POWER_DIR)/bad/workload.log; \
	if ( $(call power_bounds,$(POWER_DIR)/bad/workload.log,$(POWER_DIR)/bad/windows.txt) ); \
		then echo "FAIL a log with idle_apb_start_ns twice gave its windows"; failed=1; fi; \
	for bad in $(POWER_STATES); do \
		states=""; \
		for state in $(POWER_STATES); do \
			if [ $$state = $$bad ]; then states="$$states $$state $(POWER_DIR)/load.vcd"; \
			else states="$$states $$state $(POWER_DIR)/$$state.vcd"; fi; \
		done; \
		mkdir -p $(POWER_DIR)/bad/$$bad; \
		echo "idle-power-bad: $$bad given the full-load window"; \
		if ( $(call power_run,$(POWER_DIR)/load.vcd,$$states,$(POWER_DIR)/bad/$$bad,$(POWER_LIMIT_PCT)) ); \
			then echo "FAIL idle-power passed with $$bad given the full-load window"; failed=1; fi; \
		verdicts=$$(grep -c "^FAIL idle power " $(POWER_DIR)/bad/$$bad/idle_power.log); \
		grep -q "^FAIL idle power $$bad " $(POWER_DIR)/bad/$$bad/idle_power.log && [ "$$verdicts" -eq 1 ] \
			|| { echo "FAIL idle-power did not fail on $$bad alone"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "idle-power-bad: the check failed on every bad input as it should"; fi; \
	[ $$failed -eq 0 ]

# Proofs of apply path changes
# Each change is made in a copy of its unit, and the copy's input stage, apply and subcarrier map are proved equal
# to the real ones at every output, or seen to differ where the change must show. The first pair proves the input
# stage alone with its gates open and shut in a core reset, which the apply path's miter relies on.
# NAME|VERDICT|LEMMAS|MITER
APPLY_PROOF_DIR := build/checks/apply_proofs
APPLY_PROOFS := \
	"stage_gates_shut|equal||stage_gates_miter" \
	"stage_entry1_installs_stuck|differ||stage_gates_miter" \
	"pend_valid_unreset|equal|" \
	"run22_last_unreset|equal|" \
	"run41_first_unreset|equal|" \
	"read_first_unreset|equal|" \
	"run52_late_write|equal|checks/apply_late_write.svh" \
	"remainder_fits_inverted|differ|" \
	"plc_start_bit9_stuck|differ|" \
	"next_valid_stuck|differ|" \
	"read_first_unreset_gate_shut|differ|"

.PHONY: apply-proofs

apply-proofs:
	@failed=""; \
	for proof in $(APPLY_PROOFS); do \
		IFS='|' read -r name verdict lemmas miter <<< "$$proof"; \
		checks/apply_proof.sh $$name $$verdict $(APPLY_PROOF_DIR) "$$lemmas" "$$miter" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "apply-proofs FAIL:$$failed"; exit 1; fi; \
	echo "apply-proofs: $(words $(APPLY_PROOFS)) proofs passed"
