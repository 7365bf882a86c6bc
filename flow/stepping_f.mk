# Stepping F of ofdm_ilv, the framing counters
# Stepping E's routed block with two APB counters added by a functional ECO. Its RTL is stepping E's with
# eco/change_f.patch applied to a copy, and its layout is made on stepping E's routed database, which stepping E's
# own flow builds first. Every target runs as f-TARGET and writes only into F_BUILD.

# Settings
F_BUILD ?= build/ofdm_ilv_f
F_RTL := $(F_BUILD)/rtl
F_PATCHES := eco/change_f.patch
F_NEW_FILES := framing_pending.sv framing_counter.sv framing_registers.sv
F_RTL_FILES := $(patsubst $(E_RTL)/%,$(F_RTL)/%,$(E_RTL_FILES)) $(addprefix $(F_RTL)/,$(F_NEW_FILES))
F_FLOW := FLOW_BUILD=$(F_BUILD) RTL_FILES="$(F_RTL_FILES)" RTL_INCLUDE=$(F_RTL) FLOW_CONFIG=signoff/ofdm_ilv_f.toml

.PHONY: f-rtl f-tb f-synth

# Stepping E's RTL with the patch
f-rtl: $(F_RTL)/patched
$(F_RTL)/patched: $(E_RTL)/patched $(F_PATCHES)
	@rm -rf $(F_RTL) && mkdir -p $(F_RTL)
	cp $(E_RTL_FILES) $(F_RTL)/
	for patch in $(F_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(F_BUILD) < $$patch || exit 1; done
	@for file in $(F_RTL_FILES); do test -f $$file || { echo "f-rtl: the patch left no $$file"; exit 1; }; done
	@echo "$(F_PATCHES)" > $@

# Synthesis of the patched RTL, the netlist that the routed block is proved against
f-synth: $(F_RTL)/patched
	$(MAKE) --no-print-directory synth $(F_FLOW)

# New units of the ECO, each synthesized alone
# The ECO adds their cells to stepping E's routed block under the units' instance names. Delay cells, scan flops and
# enable flops are kept out as in synthesis, because the ECO swaps the flops for their scan twins itself.
F_ECO := $(F_BUILD)/eco
F_ECO_UNITS := framing_pending framing_registers
F_ECO_DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__sdf* \
	sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
F_ECO_SOURCES := $(addprefix $(F_RTL)/,sync_bit.sv clock_gate.sv framing_counter.sv)

.PHONY: f-eco-units
f-eco-units: $(addprefix $(F_ECO)/,$(addsuffix .v,$(F_ECO_UNITS)))
F_ECO_SDC := constraints/eco/framing_units.sdc
$(F_ECO)/%.v: $(F_RTL)/patched $(F_ECO_SDC)
	@mkdir -p $(@D)
	$(call eco_netlist,$*,$(FLOW_CELL_LIB),$(F_ECO_DONT_USE),$(F_ECO_SDC),$@,$(F_ECO_SOURCES) $(F_RTL)/$*.sv) \
		> $(F_ECO)/$*.log 2>&1 \
		|| { tail -20 $(F_ECO)/$*.log; exit 1; }
	@grep -c "^ *sky130_fd_sc_hd__" $@ | sed 's/^/$*: cells /'

# Content sums of stepping F's inputs, kept in its own folder
F_SUMS := $(F_BUILD)/sums
f_sums = $(addprefix $(F_SUMS)/,$(addsuffix .sum,$(1)))
$(F_SUMS)/%.sum: % flow-always
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

# SRAM views of stepping F's own folder
$(F_BUILD)/lib/sram_tt.lib: $(call f_sums,flow/sram_view.tcl)
	tclsh flow/sram_view.tcl $(FLOW_SRAM_SOURCE) $@
$(F_BUILD)/lib/sram_antenna.lef: $(call f_sums,flow/sram_lef.tcl)
	tclsh flow/sram_lef.tcl $(FLOW_SRAM_LEF) $@

# Settings of the ECO's layout steps
F_LOGS := $(F_BUILD)/logs
F_LAYOUT := FLOW_BUILD=$(F_BUILD) FLOW_SRAM_LIB=$(F_BUILD)/lib/sram_tt.lib FLOW_SRAM_ABSTRACT=$(F_BUILD)/lib/sram_antenna.lef \
	ECO_BASE=$(E_BUILD) ECO_UNITS=$(F_ECO) ECO_SKEW_NS=$(CLOCK_SKEW_NS) ECO_INSERTION_NS=$(CLOCK_INSERTION_NS)
F_SETUP := $(call f_sums,flow/setup.tcl flow/cells.tcl constraints/func.sdc) $(F_BUILD)/lib/sram_tt.lib \
	$(F_BUILD)/lib/sram_antenna.lef

.PHONY: f-place
# New cells on stepping E's routed block, placed, clocked, stitched and checked, with the changed nets unrouted
f-place: e-route f-eco-units $(F_BUILD)/4_place.odb
$(F_BUILD)/4_place.odb: $(E_BUILD)/final.odb $(addprefix $(F_ECO)/,$(addsuffix .v,$(F_ECO_UNITS))) $(F_SETUP) \
		$(call f_sums,flow/eco_f_place.tcl)
	@mkdir -p $(F_LOGS)
	$(F_LAYOUT) $(call place_and_route,flow/eco_f_place.tcl,$(F_LOGS)/4_place.log) \
		|| { grep -h "Error\|^eco:" $(F_LOGS)/4_place.log | tail -20; exit 1; }
	@grep -h "^eco:" $(F_LOGS)/4_place.log

.PHONY: f-route f-report f-gds
# The changed nets routed in a session that holds every other net's wiring, spliced into the placed DEF, then fill
f-route: f-place $(F_BUILD)/final.odb
$(F_BUILD)/7_route.changed.def: $(F_BUILD)/4_place.odb $(F_SETUP) $(call f_sums,flow/eco_f_route.tcl)
	$(F_LAYOUT) $(call place_and_route,flow/eco_f_route.tcl,$(F_LOGS)/7_route.log) \
		|| { grep -h "Error\|^eco route:" $(F_LOGS)/7_route.log | tail -20; exit 1; }
	@grep -h "^eco route:" $(F_LOGS)/7_route.log

$(F_BUILD)/7_route.def: $(F_BUILD)/7_route.changed.def $(call f_sums,flow/def_splice.py)
	python3 flow/def_splice.py --placed $(F_BUILD)/4_place.def --routed $< --nets $(F_BUILD)/eco_nets.txt --out $@

$(F_BUILD)/final.odb: $(F_BUILD)/7_route.def $(F_SETUP) $(call f_sums,flow/eco_f_final.tcl)
	$(F_LAYOUT) $(call place_and_route,flow/eco_f_final.tcl,$(F_LOGS)/8_final.log) \
		|| { grep -h "Error\|^eco final:" $(F_LOGS)/8_final.log | tail -20; exit 1; }
	@grep -h "^eco final:" $(F_LOGS)/8_final.log

# Extraction at each corner and timing of the final database
f-report: f-route $(F_BUILD)/final.rpt
$(F_BUILD)/final.rpt: $(F_BUILD)/final.odb $(F_SETUP) $(call f_sums,flow/report.tcl)
	$(F_LAYOUT) $(call place_and_route,flow/report.tcl,$(F_LOGS)/9_report.log)
	@cat $@

# GDS merged from the final DEF with the cells' and the SRAM's layouts
F_LAYOUT_TECH := $(F_BUILD)/lib/sky130A_flow.lyt
$(F_LAYOUT_TECH): $(F_BUILD)/lib/sram_antenna.lef $(call f_sums,flow/layout_tech.tcl)
	tclsh flow/layout_tech.tcl $(FLOW_KIT)/libs.tech/klayout/tech $@ \
		$(abspath $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(F_BUILD)/lib/sram_antenna.lef)

f-gds: f-route $(F_BUILD)/final.gds
$(F_BUILD)/final.gds: $(F_BUILD)/final.odb $(F_LAYOUT_TECH) $(call f_sums,flow/gds.py)
	klayout -zz -rd tech=$(F_LAYOUT_TECH) -rd def=$(F_BUILD)/final.def -rd gds="$(FLOW_CELL_GDS) $(FLOW_SRAM_GDS)" \
		-rd out=$@ -r flow/gds.py > $(F_LOGS)/10_gds.log 2>&1 || { tail -20 $(F_LOGS)/10_gds.log; exit 1; }
	@grep -h "^gds:" $(F_LOGS)/10_gds.log

# Hand-off views of stepping F, the same fourteen as stepping E's, with its own scan order
.PHONY: f-views f-route-picture
# The sub-make takes the final database as it stands, so the views are cleared whenever the routed DEF they were
# written from changes.
f-views: f-report f-gds
	@sha1sum $(F_BUILD)/final.def | cmp -s - $(F_BUILD)/views/final.def.sum || rm -rf $(F_BUILD)/views
	@$(call f_checks,views,-o $(F_BUILD)/final.gds -o $(F_BUILD)/scan_chains.rpt)
	@sha1sum $(F_BUILD)/final.def > $(F_BUILD)/views/final.def.sum

# Layout picture of the routed block
f-route-picture: f-route
	@$(call f_checks,route-picture)
