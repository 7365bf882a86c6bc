# Stepping D of ofdm_ilv, the 102.4 MHz speed grade
# Stepping C made faster: stepping B's function in stepping C's compact outline, with clk at 9.765 ns under the
# constraints of constraints/stepping_d. Its RTL is stepping C's, stepping A's with both changes of eco/, synthesized
# against stepping D's clock (doc/plan.rst, section Stepping D, gives the timing list that led there). Every flow
# target runs for stepping D as d-TARGET, for example d-place, d-gds or d-views, and reads or writes nothing in the
# other steppings' folders. D_BUILD may name another folder for a trial layout.

# Settings
D_BUILD ?= build/ofdm_ilv_d
D_RTL := $(D_BUILD)/rtl
D_RTL_FILES := $(patsubst rtl/%,$(D_RTL)/%,$(C_SOURCES))
# The region shares of the channel derivation are those that make region-shares measured on stepping D's first
# placement (scheduler channel 86.2%, largest pin channel 2.7%, east 6.9%), which the floorplan derived with release
# 1.0's shares. Each unit gate far from clk's root stands at the centre of its own sinks (flow/cts.tcl).
D_SHARES := 0.862 0.027 0.069
D_FLOW := FLOW_BUILD=$(D_BUILD) RTL_FILES="$(D_RTL_FILES)" RTL_INCLUDE=$(D_RTL) FLOORPLAN_CORE="$(C_CORE)" \
	FLOORPLAN_CHANNELS=derived FLOORPLAN_SHARES="$(D_SHARES)" FLOW_TAP_AT_SINKS=1 FLOW_WIDE_LEAVES= \
	FLOW_CONFIG=signoff/ofdm_ilv_d.toml FLOORPLAN_BAD_CONFIG=signoff/ofdm_ilv.toml \
	FLOW_CONSTRAINTS=constraints/stepping_d POWER_BENCH="tb/ofdm_ilv_tb_pkg.sv $(D_BUILD)/tb/ofdm_ilv_tb.sv checks/idle_power_top.sv"
D_TARGETS := $(C_TARGETS) endpoints region-shares

.PHONY: d-rtl d-tb d-worst-paths $(addprefix d-,$(D_TARGETS)) d-feeds d-endpoint-classes d-c-endpoints

# Stepping C's patched RTL, in stepping D's own folder
d-rtl: $(D_RTL)/patched
$(D_RTL)/patched: $(C_SOURCES) $(C_PATCHES)
	@rm -rf $(D_RTL) && mkdir -p $(D_RTL)
	cp $(C_SOURCES) $(D_RTL)/
	for patch in $(C_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(D_BUILD) < $$patch || exit 1; done
	@echo "$(C_PATCHES)" > $@

# Patched copy of stepping A's bench, as stepping B's (make eco-tb)
D_TB := $(D_BUILD)/tb
d-tb: $(D_TB)/patched
$(D_TB)/patched: tb/ofdm_ilv_tb.sv eco/bench_b.patch
	@rm -rf $(D_TB) && mkdir -p $(D_TB)
	cp tb/ofdm_ilv_tb.sv $(D_TB)/
	patch -p1 -s --no-backup-if-mismatch -d $(D_BUILD) < eco/bench_b.patch
	@echo "eco/bench_b.patch" > $@

# Flow targets of stepping D
$(addprefix d-,$(D_TARGETS)): d-%: $(D_RTL)/patched $(D_TB)/patched
	$(MAKE) --no-print-directory $* $(D_FLOW)

# Supply feed points of the routed block, which stepping D's configuration includes
d-feeds: d-route
	python3 signoff/feed_points.py $(D_BUILD)/final.def signoff/ofdm_ilv_d.feeds.toml

# Endpoints of the placed design short of the period, by class and unit
d-endpoint-classes: d-endpoints
	python3 flow/endpoint_classes.py $(D_BUILD)/$(ENDPOINT_STAGE).endpoints.tsv

# Where the time goes: stepping C's placed design timed under stepping D's constraints at the slow corner, every
# endpoint short of the period by class and unit. The rows are written into stepping D's folder, and stepping C's
# folder is only read.
d-c-endpoints: c-place
	@mkdir -p $(D_BUILD)/logs
	FLOW_BUILD=$(C_BUILD) FLOW_CONSTRAINTS=constraints/stepping_d FLOW_SRAM_LIB=$(C_BUILD)/lib/sram_tt.lib \
		FLOW_SRAM_ABSTRACT=$(C_BUILD)/lib/sram_antenna.lef ENDPOINT_STAGE=4_place ENDPOINT_SLACK_NS=0.0 \
		ENDPOINT_OUT=$(D_BUILD)/c_4_place.endpoints.tsv $(call place_and_route,flow/endpoints.tcl,$(D_BUILD)/logs/c_endpoints.log) \
		|| { grep -h "Error" $(D_BUILD)/logs/c_endpoints.log; exit 1; }
	python3 flow/endpoint_classes.py $(D_BUILD)/c_4_place.endpoints.tsv

# Worst sign-off paths of stepping D by class, from its last whole sign-off run
d-worst-paths:
	@python3 signoff/path_classes.py build/signoff/ofdm_ilv_d > build/worst_paths_d.rst.part
	@mv build/worst_paths_d.rst.part build/worst_paths_d.rst
	@echo "worst paths: build/worst_paths_d.rst"
