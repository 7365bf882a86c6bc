# Stepping C of ofdm_ilv
# Stepping B's function laid out afresh in the compact outline. Its RTL is stepping A's with both changes of eco/
# applied, the RTL that stepping B is proved against, and it is synthesized, placed and routed in its own build
# folder by the same flow as stepping A. Every flow target runs for stepping C as c-TARGET, for example c-place,
# c-gds or c-views, and reads or writes nothing in stepping A's or stepping B's folders.

# Settings
C_BUILD := build/ofdm_ilv_c
C_RTL := $(C_BUILD)/rtl
C_SOURCES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
C_RTL_FILES := $(patsubst rtl/%,$(C_RTL)/%,$(C_SOURCES))
C_PATCHES := eco/change_a.patch eco/change_b.patch
# The core of the compact outline: the widest 3:2 die whose area stays under the die goal of the locked limits,
# with release 1.0's margins (20.24 um across, 19.04 um in height), on the site and row grid.
C_CORE := 2886.04 1912.16
C_FLOW := FLOW_BUILD=$(C_BUILD) RTL_FILES="$(C_RTL_FILES)" RTL_INCLUDE=$(C_RTL) FLOORPLAN_CORE="$(C_CORE)" \
	FLOORPLAN_CHANNELS=derived FLOW_CONFIG=signoff/ofdm_ilv_c.toml FLOORPLAN_BAD_CONFIG=signoff/ofdm_ilv.toml \
	POWER_BENCH="tb/ofdm_ilv_tb_pkg.sv $(C_BUILD)/tb/ofdm_ilv_tb.sv checks/idle_power_top.sv"
C_TARGETS := synth floorplan pdn place cts cts-check groute route route-check gds views equiv ci-flow floorplan-check-bad flow-picture \
	route-picture half-cycle congestion-map scan-check reset-x-check spare-check idle-power \
	idle-power-bad netlist-checks-bad

.PHONY: c-rtl c-tb c-worst-paths $(addprefix c-,$(C_TARGETS)) c-feeds

# Patched copy of the RTL
c-rtl: $(C_RTL)/patched
$(C_RTL)/patched: $(C_SOURCES) $(C_PATCHES)
	@rm -rf $(C_RTL) && mkdir -p $(C_RTL)
	cp $(C_SOURCES) $(C_RTL)/
	for patch in $(C_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(C_BUILD) < $$patch || exit 1; done
	@echo "$(C_PATCHES)" > $@

# Patched copy of stepping A's bench, as stepping B's (make eco-tb)
C_TB := $(C_BUILD)/tb
c-tb: $(C_TB)/patched
$(C_TB)/patched: tb/ofdm_ilv_tb.sv eco/bench_b.patch
	@rm -rf $(C_TB) && mkdir -p $(C_TB)
	cp tb/ofdm_ilv_tb.sv $(C_TB)/
	patch -p1 -s --no-backup-if-mismatch -d $(C_BUILD) < eco/bench_b.patch
	@echo "eco/bench_b.patch" > $@

# Flow targets of stepping C
$(addprefix c-,$(C_TARGETS)): c-%: $(C_RTL)/patched $(C_TB)/patched
	$(MAKE) --no-print-directory $* $(C_FLOW)

# Supply feed points of the routed block, which stepping C's configuration includes
c-feeds: c-route
	python3 signoff/feed_points.py $(C_BUILD)/final.def signoff/ofdm_ilv_c.feeds.toml

# Worst sign-off paths of stepping C by class, from its last whole sign-off run
c-worst-paths:
	@python3 signoff/path_classes.py build/signoff/ofdm_ilv_c > build/worst_paths_c.rst.part
	@mv build/worst_paths_c.rst.part build/worst_paths_c.rst
	@echo "worst paths: build/worst_paths_c.rst"
