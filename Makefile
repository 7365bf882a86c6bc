# OFDM interleaver block

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include model/model.mk
include checks/checks.mk
include eco/eco.mk
include tb/bench.mk
include tools/bench.mk

.PHONY: help test ci signoff-ci

help:
	@echo "make test       the checks that run on every landing (CI)"
	@echo "make bench      every testbench run in the simulator"
	@echo "make synth floorplan place   the layout flow by stage"
	@echo "make model      the Murphi models of the write scheduler (outside CI)"
	@echo "make unit       the unit testbenches"

# Checks of every landing
test: ci
ci: signoff-ci ci-flow equiv scan-check reset-x-check signoff-early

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
