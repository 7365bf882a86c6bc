# Layout flow of ofdm_ilv

# Settings
FLOW_BUILD ?= build/ofdm_ilv
FLOW_TOP := ofdm_ilv
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDE ?= rtl
# The outline was frozen with the RTL, from the core that the netlist of that RTL derived at 45% utilization.
FLOORPLAN_CORE ?= 3222.30 2148.80
FLOW_WORD_REGISTERS ?= *u_bank_*.read_*
FLOW_QUEUE_REGISTERS ?= *u_write_scheduler.g_queue*slot_*
# The sign-off configuration whose outline targets the placed design is held to
FLOW_CONFIG ?= signoff/ofdm_ilv.toml
# The folder of the stepping's func.sdc and shift.sdc
FLOW_CONSTRAINTS ?= constraints
# The leaf gates of clk take clusters of up to 400 um. With 120 um clusters the trees below the pending entries'
# gates of config_apply took up to 1.0 ns on the placement of the mended apply path, and that unit's tree set clk's
# routed insertion at 3.601 ns against the limit of 3.5 ns. In stepping C the routed skew was 0.727 ns against
# 0.6 ns. Stepping D keeps 120 um clusters.
FLOW_WIDE_LEAVES ?= clk

# Kit files
FLOW_KIT := $(PDK_ROOT)/sky130A
FLOW_CELL_LIB := $(FLOW_KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_SRAM_SOURCE := $(FLOW_KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLOW_SRAM_LEF := $(FLOW_KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Technology and cell LEFs of the flow platform
# The layout reads the two LEFs that sign-off reads. The kit's own cell LEF gives the antenna diode a gate area as
# well as its diffusion, so the flow's antenna check passed nets that sign-off's check failed.
FLOW_PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
FLOW_TECH_LEF := $(FLOW_PLATFORM_LEF)/sky130_fd_sc_hd.tlef
FLOW_CELL_LEF := $(FLOW_PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef

# Stage outputs
FLOW_SRAM_LIB := $(FLOW_BUILD)/lib/sram_tt.lib
FLOW_SRAM_ABSTRACT := $(FLOW_BUILD)/lib/sram_antenna.lef
FLOW_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
FLOW_LOGS := $(FLOW_BUILD)/logs
export FLOW_CONSTRAINTS FLOORPLAN_SHARES FLOW_TAP_AT_SINKS FLOW_WIDE_LEAVES FLOW_SRAM_DELAY FLOW_WIDE_TAPS FLOW_SPARE_DELAY FLOW_FREE_LEAVES FLOW_TECH_LEF FLOW_CELL_LEF FLOW_BUILD FLOW_SRAM_LIB FLOW_SRAM_ABSTRACT FLOW_NETLIST FLOORPLAN_CORE FLOW_WORD_REGISTERS FLOW_QUEUE_REGISTERS

# Content sums
# A stage reruns when the content of one of its inputs or settings changes, not when a file is only touched.
FLOW_SUMS := $(FLOW_BUILD)/sums
flow_sums = $(addprefix $(FLOW_SUMS)/,$(addsuffix .sum,$(1)))
$(FLOW_SUMS)/%.sum: % flow-always
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@
flow_settings = $(shell mkdir -p $(FLOW_SUMS) && echo '$(2)' | cmp -s - $(FLOW_SUMS)/$(1).settings || echo '$(2)' > $(FLOW_SUMS)/$(1).settings)
$(call flow_settings,synth,$(RTL_FILES) $(RTL_INCLUDE) $(FLOW_TECH_LEF))
$(call flow_settings,floorplan,$(FLOORPLAN_CORE) $(FLOORPLAN_CHANNELS) $(FLOORPLAN_SHARES) $(FLOW_TECH_LEF) $(FLOW_CELL_LEF))
$(call flow_settings,place,$(FLOW_WORD_REGISTERS) $(FLOW_QUEUE_REGISTERS))
$(call flow_settings,cts,$(strip $(FLOW_TAP_AT_SINKS) $(FLOW_WIDE_LEAVES) $(FLOW_SRAM_DELAY) $(FLOW_WIDE_TAPS) $(FLOW_SPARE_DELAY) $(FLOW_FREE_LEAVES)))

.PHONY: flow-always synth floorplan pdn place cts cts-check groute route route-check gds ci-flow flow-picture route-picture
flow-always:

# SRAM view without the unreachable slew limit
$(FLOW_SRAM_LIB): $(call flow_sums,flow/sram_view.tcl)
	tclsh flow/sram_view.tcl $(FLOW_SRAM_SOURCE) $@

# SRAM abstract with gate areas on its inputs, for the antenna rules
$(FLOW_SRAM_ABSTRACT): $(call flow_sums,flow/sram_lef.tcl)
	tclsh flow/sram_lef.tcl $(FLOW_SRAM_LEF) $@

# Synthesis
synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(call flow_sums,$(RTL_FILES) tools/synth.tcl flow/cells.tcl $(FLOW_CONSTRAINTS)/func.sdc) \
		$(FLOW_SUMS)/synth.settings $(FLOW_SRAM_LIB)
	@mkdir -p $(@D) $(FLOW_LOGS)
	@echo "synthesis of $(FLOW_TOP) from $(words $(RTL_FILES)) files"
	SYNTH_OUT=$(@D) SYNTH_TOP=$(FLOW_TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" \
		SYNTH_SDC=$(FLOW_CONSTRAINTS)/func.sdc SYNTH_CELL_LIB=$(FLOW_CELL_LIB) SYNTH_SRAM_LIB=$(FLOW_SRAM_LIB) \
		SYNTH_TECH_LEF=$(FLOW_TECH_LEF) SYNTH_CELL_LEF=$(FLOW_CELL_LEF) SYNTH_SRAM_LEF=$(FLOW_SRAM_LEF) \
		$(SYNTHESIZE) > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@grep -h "cells, " $(FLOW_LOGS)/1_synth.log || true

# Layout stages
FLOW_SETUP := $(call flow_sums,flow/setup.tcl flow/cells.tcl $(FLOW_CONSTRAINTS)/func.sdc)

floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SRAM_ABSTRACT) $(FLOW_SETUP) \
		$(call flow_sums,flow/floorplan.tcl flow/channels.tcl flow/scan.tcl) $(FLOW_SUMS)/floorplan.settings
	@mkdir -p $(FLOW_LOGS)
	$(call place_and_route,flow/floorplan.tcl,$(FLOW_LOGS)/2_floorplan.log)
	@grep -h "^floorplan: \(derived\|core\|utilization\|channels\)" $(FLOW_LOGS)/2_floorplan.log

pdn: $(FLOW_BUILD)/3_pdn.odb
$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SETUP) $(call flow_sums,flow/pdn.tcl)
	$(call place_and_route,flow/pdn.tcl,$(FLOW_LOGS)/3_pdn.log)

place: $(FLOW_BUILD)/4_place.odb
$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_pdn.odb $(FLOW_SETUP) $(call flow_sums,flow/place.tcl flow/scan.tcl flow/spares.tcl) \
		$(FLOW_SUMS)/place.settings
	$(call place_and_route,flow/place.tcl,$(FLOW_LOGS)/4_place.log)
	@cat $(FLOW_BUILD)/4_place.rpt

# Clock trees, then repair at both corners
cts: $(FLOW_BUILD)/5_cts.odb
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_place.odb $(FLOW_SETUP) $(call flow_sums,flow/cts.tcl) $(FLOW_SUMS)/cts.settings
	$(call place_and_route,flow/cts.tcl,$(FLOW_LOGS)/5_cts.log)
	@cat $(FLOW_BUILD)/5_cts.rpt

# Skew and insertion over every sink at the slow corner
CLOCK_SKEW_NS ?= 0.6
CLOCK_INSERTION_NS ?= 3.5
cts-check: $(FLOW_BUILD)/5_cts.odb
	CHECK_STAGE=5_cts CHECK_SKEW_NS=$(CLOCK_SKEW_NS) CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) \
		$(call place_and_route,checks/clock_tree.tcl,$(FLOW_LOGS)/cts_check.log); status=$$?; \
		grep -h "^clock tree\|^pass\|^FAIL\|Error" $(FLOW_LOGS)/cts_check.log; exit $$status

# Global routing and antenna repair
groute: $(FLOW_BUILD)/6_groute.odb
$(FLOW_BUILD)/6_groute.odb: $(FLOW_BUILD)/5_cts.odb $(FLOW_SETUP) $(call flow_sums,flow/groute.tcl)
	$(call place_and_route,flow/groute.tcl,$(FLOW_LOGS)/6_groute.log)
	@cat $(FLOW_BUILD)/6_groute.rpt

# Detailed routing, fill and the final database, netlist and reports
route: $(FLOW_BUILD)/final.rpt
$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_groute.odb $(FLOW_SETUP) $(call flow_sums,flow/route.tcl)
	$(call place_and_route,flow/route.tcl,$(FLOW_LOGS)/7_route.log)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/7_route.odb $(FLOW_SETUP) $(call flow_sums,flow/final.tcl)
	$(call place_and_route,flow/final.tcl,$(FLOW_LOGS)/8_final.log)
	@grep -h "^final:" $(FLOW_LOGS)/8_final.log

$(FLOW_BUILD)/final.rpt: $(FLOW_BUILD)/final.odb $(FLOW_SETUP) $(call flow_sums,flow/report.tcl)
	$(call place_and_route,flow/report.tcl,$(FLOW_LOGS)/9_report.log)
	@cat $@

# Skew and insertion of the routed trees, on the extracted slow corner
route-check: $(FLOW_BUILD)/final.rpt
	CHECK_STAGE=final CHECK_PARASITICS=$(FLOW_BUILD)/final.slow.spef CHECK_SKEW_NS=$(CLOCK_SKEW_NS) \
		CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) $(call place_and_route,checks/clock_tree.tcl,$(FLOW_LOGS)/route_check.log); \
		status=$$?; grep -h "^clock tree\|^pass\|^FAIL\|Error" $(FLOW_LOGS)/route_check.log; exit $$status

# Skew and insertion of the routed trees at each corner, one corner loaded in each run and read with its own SPEF.
# The limits are the slow corner's, which the faster corners meet with more margin.
.PHONY: clock-corners
clock-corners: $(FLOW_BUILD)/final.rpt
	@status=0; for corner in slow typical fast; do \
		FLOW_CORNER=$$corner CHECK_STAGE=final CHECK_PARASITICS=$(FLOW_BUILD)/final.$$corner.spef \
			CHECK_SKEW_NS=$(CLOCK_SKEW_NS) CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) \
			$(call place_and_route,checks/clock_tree.tcl,$(FLOW_LOGS)/clock_$$corner.log) || status=1; \
		grep -h "^clock tree: corner\|^clock tree: .* latest\|^pass\|^FAIL\|Error" $(FLOW_LOGS)/clock_$$corner.log; \
	done; exit $$status

# GDS merged from the final DEF with the cells' and the SRAM's layouts
FLOW_CELL_GDS := $(FLOW_KIT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
FLOW_SRAM_GDS := $(FLOW_KIT)/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
FLOW_LAYOUT_TECH := $(FLOW_BUILD)/lib/sky130A_flow.lyt
gds: $(FLOW_BUILD)/final.gds
$(FLOW_LAYOUT_TECH): $(FLOW_SRAM_ABSTRACT) $(call flow_sums,flow/layout_tech.tcl)
	tclsh flow/layout_tech.tcl $(FLOW_KIT)/libs.tech/klayout/tech $@ $(abspath $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_SRAM_ABSTRACT))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_LAYOUT_TECH) $(call flow_sums,flow/gds.py)
	klayout -zz -rd tech=$(FLOW_LAYOUT_TECH) -rd def=$(FLOW_BUILD)/final.def -rd gds="$(FLOW_CELL_GDS) $(FLOW_SRAM_GDS)" \
		-rd out=$@ -r flow/gds.py > $(FLOW_LOGS)/10_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/10_gds.log; exit 1; }
	@grep -h "^gds:" $(FLOW_LOGS)/10_gds.log

# Checks of the placed design
# The flow's own checks in both modes, then the floorplan and scan targets.
ci-flow: $(FLOW_BUILD)/4_place.odb
	@for mode in func shift; do \
		echo "flow check in mode $$mode"; \
		FLOW_MODE=$$mode $(call place_and_route,flow/ci_check.tcl,$(FLOW_LOGS)/ci_check.$$mode.log) \
			|| { grep -h "^check\|Error" $(FLOW_LOGS)/ci_check.$$mode.log; exit 1; }; \
		grep -h "^check" $(FLOW_LOGS)/ci_check.$$mode.log; \
		if grep -E "\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)" $(FLOW_LOGS)/ci_check.$$mode.log; then \
			echo "check FAIL constraints of $$mode name objects that do not exist"; exit 1; \
		fi; \
	done
	tclsh checks/floorplan.tcl $(FLOW_CONFIG) $(FLOW_BUILD)/2_floorplan.def $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/scan_chains.rpt
	tclsh checks/spares.tcl $(FLOW_BUILD)/4_place.def $(SPARE_SHARE_PERCENT)

# The floorplan check on a placed design held to another configuration's targets, which must fail
# FLOORPLAN_BAD_CONFIG names the other configuration: stepping C's targets for stepping A's design, by default.
FLOORPLAN_BAD_CONFIG ?= signoff/ofdm_ilv_c.toml
.PHONY: floorplan-check-bad
floorplan-check-bad: $(FLOW_BUILD)/4_place.odb
	@tclsh checks/floorplan.tcl $(FLOORPLAN_BAD_CONFIG) $(FLOW_BUILD)/2_floorplan.def $(FLOW_BUILD)/4_place.def \
		$(FLOW_BUILD)/scan_chains.rpt > $(FLOW_LOGS)/floorplan_check_bad.log 2>&1; status=$$?; \
	grep -h "^FAIL\|^floorplan check" $(FLOW_LOGS)/floorplan_check_bad.log; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-bad: the check passed $(FLOW_BUILD) against $(FLOORPLAN_BAD_CONFIG)"; exit 1; fi; \
	echo "floorplan-check-bad: the check failed $(FLOW_BUILD) against $(FLOORPLAN_BAD_CONFIG), as it should"

# Spare share and connections of the routed block
SPARE_SHARE_PERCENT ?= 2.0
.PHONY: spare-check
spare-check: $(FLOW_BUILD)/final.odb
	tclsh checks/spares.tcl $(FLOW_BUILD)/final.def $(SPARE_SHARE_PERCENT)

# Layout picture
flow-picture: $(FLOW_BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/4_place.def PICTURE_PNG=$(FLOW_BUILD)/4_place.png \
		openroad -exit -no_splash -threads 4 flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	@echo "wrote $(FLOW_BUILD)/4_place.png"

route-picture: $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$(FLOW_BUILD)/final.png PICTURE_WIDTH=800 \
		openroad -exit -no_splash -threads 4 flow/picture.tcl > $(FLOW_LOGS)/route_picture.log 2>&1
	@echo "wrote $(FLOW_BUILD)/final.png"

# Equivalence of the placed netlist with the RTL
# The placed netlist is the last one that CI builds, with the scan chains and repair buffers. The scan outputs are
# left out of both sides, because the RTL drives them low, and scan_en and scan_mode are held low in the job.
EQUIV_DIR := $(FLOW_BUILD)/equiv
EQUIV_PORTS_LEFT_OUT := scan_out
.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.rpt

$(EQUIV_DIR)/in/ref.v: $(call flow_sums,$(RTL_FILES)) $(FLOW_SUMS)/synth.settings $(FLOW_SRAM_LIB)
	@mkdir -p $(@D) $(FLOW_LOGS)
	$(call write_reference,$(FLOW_TOP),$(FLOW_CELL_LIB) $(FLOW_SRAM_LIB),$(EQUIV_PORTS_LEFT_OUT),$@,$(RTL_FILES)) \
		> $(FLOW_LOGS)/equiv_reference.log 2>&1 || { tail -20 $(FLOW_LOGS)/equiv_reference.log; exit 1; }

$(EQUIV_DIR)/in/net.v: $(FLOW_BUILD)/4_place.odb $(FLOW_SETUP) $(call flow_sums,flow/netlist.tcl)
	@mkdir -p $(@D)
	NETLIST_STAGE=4_place NETLIST_FILE=$@ NETLIST_DROP_PORTS="$(EQUIV_PORTS_LEFT_OUT)*" \
		$(call place_and_route,flow/netlist.tcl,$(FLOW_LOGS)/equiv_netlist.log)

$(EQUIV_DIR)/equiv.rpt: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(call flow_sums,$(EQUIV_JOB))
	@rm -rf $(EQUIV_DIR)/in/stages $@
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(FLOW_CELL_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(FLOW_SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	@echo "equivalence of the placed netlist with the RTL"
	@start=$$(date +%s); \
	$(call prove,$(EQUIV_DIR),$(abspath $(EQUIV_DIR))/run.log); status=$$?; \
	grep -h "Verdict" $(EQUIV_DIR)/run.log | sed 's/.*Verdict/Verdict/' > $@.new; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.new; cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $@.new; echo "equivalence FAIL"; exit 1; fi; mv $@.new $@

# Hand-off views
# Each timing model is written in a session with its corner alone, and each file has a rule of its own, so that a
# rerun writes only what changed. VIEW_BUILD names the routed folder, stepping B's for make eco-views.
VIEW_BUILD ?= $(FLOW_BUILD)
FLOW_VIEWS := $(VIEW_BUILD)/views
VIEW_CORNER_ss_100C_1v60 := slow
VIEW_CORNER_tt_025C_1v80 := typical
VIEW_CORNER_ff_n40C_1v95 := fast
VIEW_CELLS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES := $(addprefix $(FLOW_VIEWS)/$(FLOW_TOP),.gds .def .lef .v _power.v _scan.def \
	$(addsuffix .lib,$(addprefix _,$(VIEW_CELLS))) $(addsuffix .spef,$(addprefix _,$(VIEW_CELLS))) _func.sdc _shift.sdc)
VIEW_INPUTS := $(VIEW_BUILD)/final.rpt $(FLOW_SETUP) $(call flow_sums,flow/views.tcl)
VIEW_SDC := $(call flow_sums,$(FLOW_CONSTRAINTS)/func.sdc $(FLOW_CONSTRAINTS)/shift.sdc)
.PHONY: views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) | awk '{ printf "views: %-60s %12d bytes\n", $$9, $$5 }'

$(FLOW_VIEWS)/$(FLOW_TOP).gds: $(VIEW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/$(FLOW_TOP).v: $(VIEW_BUILD)/final.rpt
	@mkdir -p $(@D)
	cp $(VIEW_BUILD)/final.v $@

$(FLOW_VIEWS)/$(FLOW_TOP).def: $(VIEW_BUILD)/final.rpt
	@mkdir -p $(@D)
	cp $(VIEW_BUILD)/final.def $@

$(FLOW_VIEWS)/$(FLOW_TOP)_%.spef: $(VIEW_BUILD)/final.rpt
	@mkdir -p $(@D)
	cp $(VIEW_BUILD)/final.$(VIEW_CORNER_$*).spef $@

# One session of the view script: $(call write_view,KIND,LOG,SETTINGS)
write_view = FLOW_BUILD=$(VIEW_BUILD) VIEWS_DIR=$(FLOW_VIEWS) VIEW_KIND=$(1) $(3) \
	$(call place_and_route,flow/views.tcl,$(VIEW_BUILD)/logs/$(2)) || { grep -h "Error" $(VIEW_BUILD)/logs/$(2); exit 1; }; \
	grep -h "^views:" $(VIEW_BUILD)/logs/$(2)

$(FLOW_VIEWS)/$(FLOW_TOP).lef: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	@$(call write_view,lef,views_lef.log,FLOW_CORNER=typical)

$(FLOW_VIEWS)/$(FLOW_TOP)_power.v: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	@$(call write_view,power_netlist,views_power_netlist.log,FLOW_CORNER=typical)

# Stepping B keeps the chains that stepping A's layout stitched, so both are traced against its report.
$(FLOW_VIEWS)/$(FLOW_TOP)_scan.def: $(VIEW_INPUTS) $(FLOW_BUILD)/scan_chains.rpt
	@mkdir -p $(@D)
	@$(call write_view,scan,views_scan.log,FLOW_CORNER=typical VIEW_SCAN_REPORT=$(FLOW_BUILD)/scan_chains.rpt)

$(FLOW_VIEWS)/$(FLOW_TOP)_%.lib: $(VIEW_INPUTS) $(VIEW_SDC)
	@mkdir -p $(@D)
	@$(call write_view,model,views_model_$*.log,FLOW_CORNER=$(VIEW_CORNER_$*))

$(FLOW_VIEWS)/$(FLOW_TOP)_%.sdc: $(VIEW_INPUTS) $(VIEW_SDC)
	@mkdir -p $(@D)
	@$(call write_view,sdc,views_sdc_$*.log,VIEW_MODE=$*)

# Half-cycle SRAM read paths of a stage, with where their cells stand (6_groute or final)
HALF_CYCLE_STAGE ?= 6_groute
.PHONY: half-cycle congestion-map
half-cycle: $(FLOW_BUILD)/$(HALF_CYCLE_STAGE).odb $(call flow_sums,flow/half_cycle.tcl)
	HALF_CYCLE_STAGE=$(HALF_CYCLE_STAGE) $(call place_and_route,flow/half_cycle.tcl,$(FLOW_LOGS)/half_cycle_$(HALF_CYCLE_STAGE).log) \
		|| { grep -h "Error" $(FLOW_LOGS)/half_cycle_$(HALF_CYCLE_STAGE).log; exit 1; }
	@cat $(FLOW_BUILD)/$(HALF_CYCLE_STAGE).half_cycle.rpt

# Congestion map of the global route, with the vertical routes across the scheduler channel's cuts
congestion-map: $(FLOW_BUILD)/6_groute.odb flow/congestion_map.py
	python3 flow/congestion_map.py $(FLOW_BUILD)/6_groute.guide $(FLOW_BUILD)/6_groute.def $(FLOW_BUILD)/6_groute.congestion.png \
		$$(awk '$$1 == "scheduler_channel_um" { print $$2, $$3 }' $(FLOW_BUILD)/2_floorplan.rpt)

# Setup and recovery endpoints of a stage at the slow corner under ENDPOINT_SLACK_NS, with their startpoints
ENDPOINT_STAGE ?= 4_place
ENDPOINT_SLACK_NS ?= 0.0
.PHONY: endpoints
endpoints: $(FLOW_BUILD)/$(ENDPOINT_STAGE).odb $(call flow_sums,flow/endpoints.tcl)
	ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SLACK_NS=$(ENDPOINT_SLACK_NS) \
		$(call place_and_route,flow/endpoints.tcl,$(FLOW_LOGS)/endpoints_$(ENDPOINT_STAGE).log) \
		|| { grep -h "Error" $(FLOW_LOGS)/endpoints_$(ENDPOINT_STAGE).log; exit 1; }
	@grep -h "^endpoints:" $(FLOW_LOGS)/endpoints_$(ENDPOINT_STAGE).log

# Shares of the placed cell area by floorplan region, the figures that FLOORPLAN_SHARES takes
.PHONY: region-shares
region-shares: $(FLOW_BUILD)/4_place.odb $(call flow_sums,flow/region_shares.tcl)
	$(call place_and_route,flow/region_shares.tcl,$(FLOW_LOGS)/region_shares.log) \
		|| { grep -h "Error" $(FLOW_LOGS)/region_shares.log; exit 1; }
	@grep -h "^region shares:" $(FLOW_LOGS)/region_shares.log
