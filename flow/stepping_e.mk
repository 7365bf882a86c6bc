# Stepping E of ofdm_ilv, the low-power derivative
# Stepping B's function in stepping C's compact outline and at stepping C's clock, under stepping C's constraints.
# Its RTL is stepping C's with the changed units of rtl/stepping_e/ in place of their files. Every flow target runs
# for stepping E as e-TARGET, for example e-place, e-gds or e-views, and reads or writes nothing in the other
# steppings' folders. E_BUILD may name another folder for a trial layout.

# Settings
E_BUILD ?= build/ofdm_ilv_e
E_RTL := $(E_BUILD)/rtl
E_RTL_FILES := $(patsubst rtl/%,$(E_RTL)/%,$(C_SOURCES))
# Whole files of the changed units. The folder may be empty or absent, and E's RTL is then stepping C's.
E_CHANGED := $(sort $(wildcard rtl/stepping_e/*.sv))
# The region shares are those that make region-shares measured on stepping E's first placement (scheduler channel
# 85.7%, east 6.7%), except the pin channels': that placement put 3.5% of its cells in its fullest pin channel, and
# the outline's height holds the derived channels on the 6.9 um macro grid only up to a pin share of 2.5%. The unit
# gates stand beside clk's root, so that the trunk that never stops stays short. clk's leaf gates and both clocks'
# unit trees take wide clusters, and the SRAMs' clocks are delayed up to the registers', because the held words' gates,
# the SRAMs' own gates and the time interleaver's 42 more unit tree sinks had stretched clk to 3.57 ns of insertion and 0.63 ns
# of skew. The spare flops on the unit gates are hung on their trees through delay cells rather than padded by the
# tree builder's large buffers, which ran in every bus access and at full load (runs/stepping_e.rst, section Clock
# trees). The free trees of both clocks are one level of leaf buffers on their taps: on the placement of the mended
# apply path the builder made clk's free register tree 45 cells in five levels, which toggle in every idle state, and
# the leaves take it to 15 cells (runs/idle_leaves.rst).
E_SHARES := 0.857 0.025 0.067
E_FLOW := FLOW_BUILD=$(E_BUILD) RTL_FILES="$(E_RTL_FILES)" RTL_INCLUDE=$(E_RTL) FLOORPLAN_CORE="$(C_CORE)" \
	FLOORPLAN_CHANNELS=derived FLOORPLAN_SHARES="$(E_SHARES)" FLOW_CONFIG=signoff/ofdm_ilv_e.toml \
	FLOW_WIDE_LEAVES=clk FLOW_WIDE_TAPS="clk pclk" FLOW_SPARE_DELAY="clk pclk" FLOW_SRAM_DELAY=1 \
	FLOW_FREE_LEAVES="clk pclk" FLOORPLAN_BAD_CONFIG=signoff/ofdm_ilv.toml POWER_BENCH="tb/ofdm_ilv_tb_pkg.sv $(E_BUILD)/tb/ofdm_ilv_tb.sv checks/idle_power_top.sv"
E_TARGETS := $(C_TARGETS) endpoints region-shares clock-corners

.PHONY: e-rtl e-tb e-worst-paths $(addprefix e-,$(E_TARGETS)) e-feeds e-endpoint-classes

# Names of the changed files
# The list is rewritten only when a file joins or leaves the folder, so that a removed file rebuilds E's RTL too.
$(E_BUILD)/changed.list: flow-always
	@mkdir -p $(@D)
	@echo '$(notdir $(E_CHANGED))' | cmp -s - $@ || echo '$(notdir $(E_CHANGED))' > $@

# Stepping C's patched RTL with the changed units
e-rtl: $(E_RTL)/patched
$(E_RTL)/patched: $(C_SOURCES) $(C_PATCHES) $(E_CHANGED) $(E_BUILD)/changed.list
	@rm -rf $(E_RTL) && mkdir -p $(E_RTL)
	cp $(C_SOURCES) $(E_RTL)/
	for patch in $(C_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(E_BUILD) < $$patch || exit 1; done
	@for file in $(notdir $(E_CHANGED)); do \
		test -f $(E_RTL)/$$file || { echo "e-rtl: rtl/stepping_e/$$file replaces no file of stepping C"; exit 1; }; \
	done
	$(if $(E_CHANGED),cp $(E_CHANGED) $(E_RTL)/)
	@echo "e-rtl: changed units from rtl/stepping_e: $(or $(notdir $(E_CHANGED)),none)"
	@echo "$(C_PATCHES) $(E_CHANGED)" > $@

# Patched copy of stepping A's bench, as stepping B's (make eco-tb)
E_TB := $(E_BUILD)/tb
e-tb: $(E_TB)/patched
$(E_TB)/patched: tb/ofdm_ilv_tb.sv eco/bench_b.patch
	@rm -rf $(E_TB) && mkdir -p $(E_TB)
	cp tb/ofdm_ilv_tb.sv $(E_TB)/
	patch -p1 -s --no-backup-if-mismatch -d $(E_BUILD) < eco/bench_b.patch
	@echo "eco/bench_b.patch" > $@

# Flow targets of stepping E
$(addprefix e-,$(E_TARGETS)): e-%: $(E_RTL)/patched $(E_TB)/patched
	$(MAKE) --no-print-directory $* $(E_FLOW)

# Supply feed points of the routed block, which stepping E's configuration includes
e-feeds: e-route
	python3 signoff/feed_points.py $(E_BUILD)/final.def signoff/ofdm_ilv_e.feeds.toml

# Endpoints of the placed design short of the period, by class and unit
e-endpoint-classes: e-endpoints
	python3 flow/endpoint_classes.py $(E_BUILD)/$(ENDPOINT_STAGE).endpoints.tsv

# Units proved equal to stepping C's
# Every module whose file rtl/stepping_e/ does not replace is proved equal to the same module of stepping C's RTL,
# each on its own with every other module as a box, so that a unit whose neighbours changed is still compared at
# its own ports and at the pins of its instances. The checker runs in the unit's real folder with its inputs in in/.
E_UNIT_DIR := $(E_BUILD)/unit_equiv
E_UNITS := $(basename $(notdir $(C_SOURCES)))
E_UNITS_CHANGED := $(basename $(notdir $(E_CHANGED)))
E_UNITS_KEPT := $(filter-out $(E_UNITS_CHANGED),$(E_UNITS))
E_UNIT_LIBERTY := $(FLOW_CELL_LIB) $(FLOW_SRAM_SOURCE)
E_UNIT_CLOCK_PORTS := clk pclk clock
.PHONY: e-unit-equiv
.PRECIOUS: $(E_UNIT_DIR)/%/in/ref.v $(E_UNIT_DIR)/%/in/net.v

$(E_UNIT_DIR)/%/in/ref.v: $(C_RTL)/patched
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call unit_reference,$*,$(E_UNIT_LIBERTY),$(filter-out $*,$(E_UNITS)),$@,$(C_RTL_FILES)) \
		> $(E_UNIT_DIR)/$*/reference.log 2>&1 || { tail -20 $(E_UNIT_DIR)/$*/reference.log; exit 1; }

$(E_UNIT_DIR)/%/in/net.v: $(E_RTL)/patched $(E_UNIT_DIR)/%/in/ref.v
	@rm -rf $(@D)/stages $@
	@$(call unit_netlist,$*,$(E_UNIT_LIBERTY),$(filter-out $*,$(E_UNITS)),$@,$(E_RTL_FILES)) \
		> $(E_UNIT_DIR)/$*/netlist.log 2>&1 || { tail -20 $(E_UNIT_DIR)/$*/netlist.log; exit 1; }

$(E_UNIT_DIR)/%/equiv.rpt: $(E_UNIT_DIR)/%/in/ref.v $(E_UNIT_DIR)/%/in/net.v $(UNIT_EQUIV_JOB)
	@rm -f $@
	@cp $(FLOW_CELL_LIB) $(@D)/in/cells.lib
	@cp $(FLOW_SRAM_SOURCE) $(@D)/in/sram.lib
	@clocks=$$(for port in $(E_UNIT_CLOCK_PORTS); do grep -qx "  input $$port;" $(@D)/in/ref.v && echo "'$$port'"; done | paste -sd, -); \
	$(call unit_job,$*,$$clocks,$(@D)/job.yaml)
	@start=$$(date +%s); \
	$(call prove,$(@D),$(abspath $(@D))/run.log); status=$$?; \
	verdict=$$(grep -h "Verdict" $(@D)/run.log | sed 's/.*Verdict/Verdict/'); \
	echo "unit $*: $${verdict:-no verdict}, exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && echo "$$verdict" > $@

e-unit-equiv: $(E_RTL)/patched $(C_RTL)/patched
	@echo "e-unit-equiv: changed units, not compared: $(or $(E_UNITS_CHANGED),none)"
	@test -n "$(E_UNITS_KEPT)" || { echo "e-unit-equiv FAIL: no unit is left to compare"; exit 1; }
	@failed=""; \
	for unit in $(E_UNITS_KEPT); do \
		$(MAKE) --no-print-directory $(E_UNIT_DIR)/$$unit/equiv.rpt || failed="$$failed $$unit"; \
	done; \
	if [ -n "$$failed" ]; then echo "e-unit-equiv FAIL: not proved equal to stepping C's:$$failed"; exit 1; fi; \
	echo "e-unit-equiv: $(words $(E_UNITS_KEPT)) units proved equal to stepping C's"

# Worst sign-off paths of stepping E by class, from its last whole sign-off run
e-worst-paths:
	@python3 signoff/path_classes.py build/signoff/ofdm_ilv_e > build/worst_paths_e.rst.part
	@mv build/worst_paths_e.rst.part build/worst_paths_e.rst
	@echo "worst paths: build/worst_paths_e.rst"

# Power by group, unit and part of the clock network, from a whole sign-off run
# $(call power_breakdown,NAME,SIGNOFF_FOLDER,LIMITS)
POWER_E_BUILD := build/power_e
POWER_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
power_breakdown = mkdir -p $(POWER_E_BUILD) && \
	python3 checks/power_breakdown.py --instances $(2)/power/instances.tsv --netlist $(2)/layout/final.v \
		--liberty $(POWER_CELL_LIB) --macro-liberty $(2)/power/macro0.lib --groups $(2)/power/clocks.log \
		--limits $(3) --report $(2)/report.json --def $(2)/layout/final.def \
		--spef $(2)/parasitics/tt_025C_1v80.spef --label $(1) --json $(POWER_E_BUILD)/$(1)_signoff.json \
		> $(POWER_E_BUILD)/$(1)_signoff.txt; status=$$?; cat $(POWER_E_BUILD)/$(1)_signoff.txt; exit $$status

.PHONY: c-power-breakdown e-power-breakdown c-sram-accesses e-sram-accesses
c-power-breakdown:
	@$(call power_breakdown,c,build/signoff/ofdm_ilv_c,signoff/ofdm_ilv_c.limits.toml)
e-power-breakdown:
	@$(call power_breakdown,e,build/signoff/ofdm_ilv_e,signoff/ofdm_ilv_e.limits.toml)

# SRAM clock edges and accesses on the workload run, from the RTL
# $(call sram_accesses,NAME,RTL_FILES,BENCH)
sram_accesses = mkdir -p $(POWER_E_BUILD)/$(1) && \
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) --top-module sram_access_top \
		-Mdir $(POWER_E_BUILD)/$(1)/obj -o sram_access_top $(BENCH_MODELS) $(2) tb/ofdm_ilv_tb_pkg.sv $(3) \
		checks/sram_access_top.sv > $(POWER_E_BUILD)/$(1)/build.log 2>&1 || { tail -30 $(POWER_E_BUILD)/$(1)/build.log; exit 1; }; \
	$(POWER_E_BUILD)/$(1)/obj/sram_access_top +test=workload +period_ns=$(BENCH_PERIOD) \
		+tally=$(POWER_E_BUILD)/$(1)/workload.tally > $(POWER_E_BUILD)/$(1)/workload.log 2>&1; \
	python3 checks/sram_accesses.py --tally $(POWER_E_BUILD)/$(1)/workload.tally --log $(POWER_E_BUILD)/$(1)/workload.log \
		--liberty $(POWER_SRAM_LIB) --period-ns $(BENCH_PERIOD) --window whole:0:idle_end_ns \
		--window load:load_start_ns:load_end_ns --json $(POWER_E_BUILD)/$(1)/accesses.json
c-sram-accesses: c-rtl c-tb
	@$(call sram_accesses,c_accesses,$(C_RTL_FILES),$(C_TB)/ofdm_ilv_tb.sv)
e-sram-accesses: e-rtl e-tb
	@$(call sram_accesses,e_accesses,$(E_RTL_FILES),$(E_TB)/ofdm_ilv_tb.sv)

# Idle states against stepping C's in mW
# Both idle reports come from make e-idle-power and make c-idle-power on the routed blocks. The bad run gives stepping
# C's report with its reset state cleared as the reference, which the check must fail.
E_IDLE_REPORT := build/power/$(notdir $(E_BUILD))_final/idle_power.rpt
C_IDLE_REPORT := build/power/$(notdir $(C_BUILD))_final/idle_power.rpt
.PHONY: e-idle-against-c e-idle-against-c-bad
e-idle-against-c:
	@python3 checks/idle_compare.py ofdm_ilv_e $(E_IDLE_REPORT) ofdm_ilv_c $(C_IDLE_REPORT)
e-idle-against-c-bad:
	@mkdir -p $(POWER_E_BUILD)/bad
	@test -f $(C_IDLE_REPORT) || { echo "e-idle-against-c-bad FAIL: no $(C_IDLE_REPORT)"; exit 1; }
	@sed 's/^reset_cells_mw .*/reset_cells_mw 0.0000/' $(C_IDLE_REPORT) > $(POWER_E_BUILD)/bad/idle_power_c.rpt
	@if python3 checks/idle_compare.py ofdm_ilv_e $(E_IDLE_REPORT) bad $(POWER_E_BUILD)/bad/idle_power_c.rpt; then \
		echo "e-idle-against-c-bad FAIL: a reference with a cleared reset state passed"; exit 1; fi
	@echo "e-idle-against-c-bad: a reference with a cleared reset state failed, as it must"
