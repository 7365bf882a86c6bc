# OFDM interleaver block

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include model/model.mk
include checks/checks.mk
include eco/eco.mk
include flow/stepping_c.mk
include tb/bench.mk
include tools/bench.mk

.PHONY: help test ci signoff-ci signoff eco-views worst-paths

help:
	@echo "make test       the checks that run on every landing (CI)"
	@echo "make bench      every testbench run in the simulator"
	@echo "make synth floorplan place   the layout flow by stage"
	@echo "make model      the Murphi models of the write scheduler (outside CI)"
	@echo "make unit       the unit testbenches"
	@echo "make views      the hand-off views of stepping A (make eco-views for stepping B)"
	@echo "make signoff    every level built from the sources, judged by the sign-off command and the project's checks"

# Checks of every landing
test: ci
ci: signoff-ci ci-flow floorplan-check-bad equiv scan-check reset-x-check signoff-early c-ci

# Stepping C's checks of every landing: its lock, design and bench, its flow through placement with the floorplan
# check on its own targets and on stepping A's (which must fail), the equivalence of its placed netlist with its
# RTL, and its constraints and taps before routing
.PHONY: c-ci c-signoff-ci c-signoff-early
c-ci: c-signoff-ci c-ci-flow c-floorplan-check-bad c-equiv c-signoff-early
c-signoff-ci: c-rtl c-tb
	signoff run signoff/ofdm_ilv_c.toml --only lock,design,bench --out build/signoff/ci_c -j 6
c-signoff-early: c-place
	signoff run signoff/ofdm_ilv_c.toml --early $(C_BUILD)/4_place.def --out build/signoff/early_c -j 6

# Bench, coverage and mutants
signoff-ci:
	signoff run signoff/ofdm_ilv.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6

# Constraints and taps of the placed database
signoff-early: $(FLOW_BUILD)/4_place.def
	signoff run signoff/ofdm_ilv.toml --early $(FLOW_BUILD)/4_place.def -j 6

# Unit testbenches
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p build/unit/$*
	@echo "unit bench $*"
	@cd build/unit/$* && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module $* $(CURDIR)/tests/unit/$*.sv $(addprefix $(CURDIR)/,$(wildcard rtl/*.sv) $(wildcard tb/models/*.v)) \
		-o sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@cd build/unit/$* && timeout 600 ./obj_dir/sim > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -q "PASS" build/unit/$*/run.log || { echo "unit bench $* printed no PASS"; tail -5 build/unit/$*/run.log; exit 1; }
	@echo "unit bench $* passed"

# Hand-off views of stepping B
eco-views:
	$(MAKE) --no-print-directory views VIEW_BUILD=$(ECO_BUILD)

# Worst sign-off paths of stepping A by class, from its last whole sign-off run
worst-paths:
	@python3 signoff/path_classes.py build/signoff/ofdm_ilv > build/worst_paths.rst.part
	@mv build/worst_paths.rst.part build/worst_paths.rst
	@echo "worst paths: build/worst_paths.rst"

# Sign-off of every level
# The three steppings are built to GDS and their views, then the command judges each and the project's own checks
# run on the routed databases. Every check runs even after one fails, each stepping's verdict is printed, and the
# target fails if any check did. Stepping C's misses stand in the pending list under its own name, so they leave
# the verdicts of steppings A and B as they are.
SIGNOFF_CHECKS := worst-paths scan-check reset-x-check spare-check cts-check route-check equiv idle-power unit eco-equiv \
	eco-xor eco-bench
SIGNOFF_C_CHECKS := c-worst-paths c-scan-check c-reset-x-check c-spare-check c-cts-check c-route-check c-equiv c-idle-power
SIGNOFF_ROUTED := CHECKS_DATABASE=$(FLOW_BUILD)/final.odb
SIGNOFF_C_ROUTED := CHECKS_DATABASE=$(C_BUILD)/final.odb
signoff:
	@start=$$(date +%s); \
	echo "signoff: building stepping A"; \
	$(MAKE) --no-print-directory gds views || { echo "signoff FAIL: stepping A did not build"; exit 1; }; \
	echo "signoff: stepping A built in $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory eco eco-report eco-views || { echo "signoff FAIL: stepping B did not build"; exit 1; }; \
	echo "signoff: steppings A and B built in $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory c-route c-gds c-views || { echo "signoff FAIL: stepping C did not build"; exit 1; }; \
	echo "signoff: all three steppings built in $$(( $$(date +%s) - start )) s"; \
	failed=""; verdicts=""; \
	for config in signoff/ofdm_ilv.toml signoff/ofdm_ilv_b.toml signoff/ofdm_ilv_c.toml; do \
		echo "signoff: signoff run $$config"; \
		signoff run $$config -j 8 > build/signoff_$$(basename $$config .toml).log 2>&1; status=$$?; \
		tail -1 build/signoff_$$(basename $$config .toml).log; \
		tail -1 build/signoff_$$(basename $$config .toml).log | grep -q "^SIGNOFF PASS" || failed="$$failed $$config"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: make $$check"; \
		$(MAKE) --no-print-directory $$check $(SIGNOFF_ROUTED) || failed="$$failed $$check"; \
	done; \
	for check in $(SIGNOFF_C_CHECKS); do \
		echo "signoff: make $$check"; \
		$(MAKE) --no-print-directory $$check $(SIGNOFF_C_ROUTED) || failed="$$failed $$check"; \
	done; \
	echo "signoff: finished in $$(( $$(date +%s) - start )) s"; \
	for config in ofdm_ilv ofdm_ilv_b ofdm_ilv_c; do \
		echo "signoff: verdict $$config: $$(tail -1 build/signoff_$$config.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff FAIL:$$failed"; exit 1; fi; \
	echo "signoff PASS: all three steppings and every check"

