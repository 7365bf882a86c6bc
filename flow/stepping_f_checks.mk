# Stepping F's checks

# Settings
F_SIGNOFF_JOBS ?= 6
F_CHECKS_STAGE ?= final
F_STAGE_TARGET_4_place := f-place
F_STAGE_TARGET_final := f-route
F_CHECKS_FLOW = $(F_FLOW) POWER_BENCH="tb/ofdm_ilv_tb_pkg.sv $(F_BUILD)/tb/ofdm_ilv_tb.sv checks/idle_power_top.sv" \
	FLOORPLAN_BAD_CONFIG=signoff/ofdm_ilv.toml
F_LAYOUT_FILES := 4_place.odb final.odb final.rpt

# One check of the flow in stepping F's settings: $(call f_checks,TARGET,SETTINGS)
# Stepping F's databases come from the change on stepping E's routed block, which the flow's own stage rules would
# start again in F_BUILD, so the sub-make takes them as they stand (make -o). Each f- target depends on the
# change's own targets instead.
f_checks = mkdir -p $(F_BUILD)/logs && \
	$(MAKE) --no-print-directory $(1) $(F_CHECKS_FLOW) $(addprefix -o $(F_BUILD)/,$(F_LAYOUT_FILES)) $(2)

.PHONY: f-signoff-ci f-signoff-early f-ci-flow f-floorplan-check-bad f-place-equiv f-equiv f-cts-check tree-check \
	f-route-check f-clock-corners f-scan-check f-reset-x-check f-place-scan-check f-place-reset-x-check f-spare-check \
	f-idle-power f-idle-against-e f-idle-against-e-bad f-power-breakdown f-worst-paths f-feeds-check f-unit-equiv

# Lock, design and bench
f-signoff-ci: f-rtl f-tb
	signoff run signoff/ofdm_ilv_f.toml --only lock,design,bench --out build/signoff/ci_f -j $(F_SIGNOFF_JOBS)

# Constraints and taps of the changed placement
f-signoff-early: f-place
	signoff run signoff/ofdm_ilv_f.toml --early $(F_BUILD)/4_place.def --out build/signoff/early_f -j $(F_SIGNOFF_JOBS)

# Stepping E's floorplan, which stepping F keeps
$(F_BUILD)/2_floorplan.%: $(E_BUILD)/2_floorplan.%
	@mkdir -p $(@D)
	cp $< $@

# Flow checks of the changed placement, and the floorplan check on stepping A's targets, which must fail
f-ci-flow: f-place $(F_BUILD)/2_floorplan.def $(F_BUILD)/2_floorplan.rpt
	@$(call f_checks,ci-flow)

f-floorplan-check-bad: f-place $(F_BUILD)/2_floorplan.def $(F_BUILD)/2_floorplan.rpt
	@$(call f_checks,floorplan-check-bad)

# Skew and insertion of a saved stage, on the placement's wire estimate
TREE_CHECK_STAGE ?= 4_place
tree-check:
	CHECK_STAGE=$(TREE_CHECK_STAGE) CHECK_SKEW_NS=$(CLOCK_SKEW_NS) CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) \
		$(call place_and_route,checks/clock_tree.tcl,$(FLOW_LOGS)/tree_check_$(TREE_CHECK_STAGE).log); status=$$?; \
		grep -h "^clock tree\|^pass\|^FAIL\|Error" $(FLOW_LOGS)/tree_check_$(TREE_CHECK_STAGE).log; exit $$status

# Every sink of both trees after the change's tree edit, before routing
f-cts-check: f-place
	@$(call f_checks,tree-check,TREE_CHECK_STAGE=4_place)

# Skew and insertion of the routed trees, at the slow corner and at each corner
f-route-check: f-report
	@$(call f_checks,route-check)

f-clock-corners: f-report
	@$(call f_checks,clock-corners)

# Scan shift and control outputs after reset, on the routed netlist unless F_CHECKS_STAGE names another stage
# The database is named by its absolute path, so that the checks' netlist follows it without the flow's rules.
f-scan-check f-reset-x-check: f-%: $(F_STAGE_TARGET_$(F_CHECKS_STAGE))
	@$(call f_checks,$*,CHECKS_DATABASE=$(abspath $(F_BUILD)/$(F_CHECKS_STAGE).odb))

f-place-scan-check f-place-reset-x-check: f-place-%:
	@$(MAKE) --no-print-directory f-$* F_CHECKS_STAGE=4_place

# Spare share, with every spare still unused
f-spare-check: f-route
	@$(call f_checks,spare-check)

# Idle power against stepping F's own full load, and each idle state beside stepping E's in mW
F_IDLE_REPORT := build/power/$(notdir $(F_BUILD))_final/idle_power.rpt
f-idle-power: f-tb f-route
	@$(call f_checks,idle-power)

# Each idle state's rise over stepping E's, split by instance between the new cells, the start cells that drive a
# changed net and every other start cell, which may move by at most 1% of the state's power. The instance tables
# come from both steppings' idle power runs, each window read as the idle power check reads it.
F_POWER := build/power/$(notdir $(F_BUILD))_final
E_POWER := build/power/$(notdir $(E_BUILD))_final
IDLE_STATES := reset configured after_workload apb
idle_windows = FLOW_BUILD=$(2) FLOW_CORNER=typical FLOW_SRAM_LIB=$(2)/lib/sram_tt.lib \
	FLOW_SRAM_ABSTRACT=$(2)/lib/sram_antenna.lef WINDOW_DATABASE=$(2)/final.odb WINDOW_SPEF=$(1)/typical.spef \
	WINDOW_VCDS="$(foreach state,$(IDLE_STATES),$(state) $(1)/$(state).vcd)" WINDOW_SCOPE=$(POWER_SCOPE) \
	WINDOW_DIR=$(1)/windows $(call place_and_route,checks/window_power.tcl,$(1)/windows.log) \
	|| { grep -h "Error" $(1)/windows.log; exit 1; }; grep -h "^window power" $(1)/windows.log
idle_rise = python3 checks/idle_rise.py --name ofdm_ilv_f --windows $(F_POWER)/windows --reference-name $(2) \
	--reference-windows $(E_POWER)/windows --drivers $(1) --tolerance-pct 1

.PHONY: f-idle-windows
f-idle-windows:
	@test -f $(F_IDLE_REPORT) || { echo "f-idle-windows FAIL: no $(F_IDLE_REPORT); run make f-idle-power"; exit 1; }
	@test -f $(E_IDLE_REPORT) || { echo "f-idle-windows FAIL: no $(E_IDLE_REPORT); run make e-idle-power"; exit 1; }
	@$(call idle_windows,$(F_POWER),$(F_BUILD))
	@$(call idle_windows,$(E_POWER),$(E_BUILD))

f-idle-against-e: f-idle-windows
	@$(call idle_rise,$(F_BUILD)/eco_drivers.txt,ofdm_ilv_e)

# The same split with the clock drivers left off the list, which must fail
f-idle-against-e-bad: f-idle-windows
	@grep -v "clk" $(F_BUILD)/eco_drivers.txt > $(F_POWER)/drivers_without_clocks.txt
	@if $(call idle_rise,$(F_POWER)/drivers_without_clocks.txt,ofdm_ilv_e); then \
		echo "f-idle-against-e-bad FAIL: the rise passed without the clock drivers"; exit 1; fi
	@echo "f-idle-against-e-bad: the rise failed without the clock drivers, as it must"

# Power breakdown and worst paths, from stepping F's last whole sign-off run
f-power-breakdown:
	@$(call power_breakdown,f,build/signoff/ofdm_ilv_f,signoff/ofdm_ilv_e.limits.toml)

f-worst-paths:
	@python3 signoff/path_classes.py build/signoff/ofdm_ilv_f > build/worst_paths_f.rst.part
	@mv build/worst_paths_f.rst.part build/worst_paths_f.rst
	@echo "worst paths: build/worst_paths_f.rst"

# Supply feed points of the routed block, which must be those of stepping E that the configuration includes
F_FEEDS_REFERENCE ?= signoff/ofdm_ilv_e.feeds.toml
f-feeds-check: f-route
	python3 signoff/feed_points.py $(F_BUILD)/final.def $(F_BUILD)/feeds.toml
	@cmp -s $(F_BUILD)/feeds.toml $(F_FEEDS_REFERENCE) \
		|| { echo "f-feeds-check FAIL: the feed points of $(F_BUILD)/final.def differ from $(F_FEEDS_REFERENCE)"; exit 1; }
	@echo "f-feeds-check: the feed points equal $(F_FEEDS_REFERENCE)"

# Equivalence of the changed netlists with the patched RTL
# The placed netlist is proved in CI and the routed one in make signoff, each against the patched RTL as eco-equiv
# proves stepping B. The hints are those of stepping F's synthesis of the whole patched RTL.
f-place-equiv: f-place f-synth $(F_BUILD)/equiv_4_place/equiv.rpt
f-equiv: f-route f-synth $(F_BUILD)/equiv_final/equiv.rpt

$(F_BUILD)/equiv_%/in/ref.v: $(F_RTL)/patched $(F_BUILD)/lib/sram_tt.lib
	@mkdir -p $(@D) $(F_BUILD)/logs
	$(call write_reference,$(FLOW_TOP),$(FLOW_CELL_LIB) $(F_BUILD)/lib/sram_tt.lib,$(EQUIV_PORTS_LEFT_OUT),$@,\
		$(F_RTL_FILES)) > $(F_BUILD)/logs/equiv_$*_reference.log 2>&1 \
		|| { tail -20 $(F_BUILD)/logs/equiv_$*_reference.log; exit 1; }

$(F_BUILD)/equiv_%/in/net.v: $(F_BUILD)/%.odb flow/netlist.tcl
	@mkdir -p $(@D)
	@$(call f_checks,stage-netlist,NETLIST_STAGE=$* NETLIST_FILE=$@)

$(F_BUILD)/equiv_%/equiv.rpt: $(F_BUILD)/equiv_%/in/net.v $(F_BUILD)/equiv_%/in/ref.v $(F_BUILD)/synth/ofdm_ilv.v \
		$(EQUIV_JOB)
	@rm -rf $(@D)/in/stages $@
	cp -r $(F_BUILD)/synth/stages $(@D)/in/stages
	cp $(FLOW_CELL_LIB) $(@D)/in/cells.lib
	cp $(F_BUILD)/lib/sram_tt.lib $(@D)/in/sram.lib
	cp $(EQUIV_JOB) $(@D)/job.yaml
	@echo "equivalence of stepping F's $* netlist with the patched RTL"
	@start=$$(date +%s); \
	$(call prove,$(@D),$(abspath $(@D))/run.log); status=$$?; \
	grep -h "Verdict" $(@D)/run.log | sed 's/.*Verdict/Verdict/' > $@.new; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.new; cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $@.new; echo "equivalence FAIL"; exit 1; fi; mv $@.new $@

# Netlist of a saved stage without the scan outputs, in the flow's settings
.PHONY: stage-netlist
stage-netlist:
	NETLIST_DROP_PORTS="$(EQUIV_PORTS_LEFT_OUT)*" \
		$(call place_and_route,flow/netlist.tcl,$(FLOW_LOGS)/netlist_$(NETLIST_STAGE).log) \
		|| { tail -20 $(FLOW_LOGS)/netlist_$(NETLIST_STAGE).log; exit 1; }
	@grep -h "^netlist:" $(FLOW_LOGS)/netlist_$(NETLIST_STAGE).log

# Units proved equal to stepping E's
# Every module whose file eco/change_f.patch leaves alone is proved equal to the same module of stepping E's RTL,
# each on its own with every other module as a box, as make e-unit-equiv proves stepping E's against stepping C's.
F_UNIT_DIR := $(F_BUILD)/unit_equiv
F_UNITS := $(basename $(notdir $(F_RTL_FILES)))
F_UNITS_CHANGED := $(sort $(basename $(notdir $(shell sed -n 's|^+++ b/||p' $(F_PATCHES)))))
F_UNITS_KEPT := $(filter-out $(F_UNITS_CHANGED),$(F_UNITS))
.PRECIOUS: $(F_UNIT_DIR)/%/in/ref.v $(F_UNIT_DIR)/%/in/net.v

$(F_UNIT_DIR)/%/in/ref.v: $(E_RTL)/patched
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call unit_reference,$*,$(E_UNIT_LIBERTY),$(filter-out $*,$(E_UNITS)),$@,$(E_RTL_FILES)) \
		> $(F_UNIT_DIR)/$*/reference.log 2>&1 || { tail -20 $(F_UNIT_DIR)/$*/reference.log; exit 1; }

$(F_UNIT_DIR)/%/in/net.v: $(F_RTL)/patched $(F_UNIT_DIR)/%/in/ref.v
	@rm -rf $(@D)/stages $@
	@$(call unit_netlist,$*,$(E_UNIT_LIBERTY),$(filter-out $*,$(F_UNITS)),$@,$(F_RTL_FILES)) \
		> $(F_UNIT_DIR)/$*/netlist.log 2>&1 || { tail -20 $(F_UNIT_DIR)/$*/netlist.log; exit 1; }

$(F_UNIT_DIR)/%/equiv.rpt: $(F_UNIT_DIR)/%/in/ref.v $(F_UNIT_DIR)/%/in/net.v $(UNIT_EQUIV_JOB)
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

f-unit-equiv: $(F_RTL)/patched $(E_RTL)/patched
	@echo "f-unit-equiv: changed units, not compared: $(or $(F_UNITS_CHANGED),none)"
	@test -n "$(F_UNITS_KEPT)" || { echo "f-unit-equiv FAIL: no unit is left to compare"; exit 1; }
	@failed=""; \
	for unit in $(F_UNITS_KEPT); do \
		$(MAKE) --no-print-directory $(F_UNIT_DIR)/$$unit/equiv.rpt || failed="$$failed $$unit"; \
	done; \
	if [ -n "$$failed" ]; then echo "f-unit-equiv FAIL: not proved equal to stepping E's:$$failed"; exit 1; fi; \
	echo "f-unit-equiv: $(words $(F_UNITS_KEPT)) units proved equal to stepping E's"
