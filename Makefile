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

# Checks of every landing
test: ci
ci: signoff-ci ci-flow equiv scan-check reset-x-check signoff-early

# Bench, coverage and mutants
signoff-ci:
	signoff run signoff/ofdm_ilv.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6

# Constraints and taps of the placed database
signoff-early: $(FLOW_BUILD)/4_place.def
	signoff run signoff/ofdm_ilv.toml --early $(FLOW_BUILD)/4_place.def -j 6
