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
