# OFDM interleaver block

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include model/model.mk
include model/held.mk
include model/queues/queues.mk
include checks/checks.mk
include eco/eco.mk
include flow/stepping_c.mk
include flow/stepping_d.mk
include flow/stepping_e.mk
include flow/stepping_f.mk
include flow/stepping_f_checks.mk
include checks/lost_reset.mk
include checks/proofs.mk
include tb/bench.mk
include tb/lockstep.mk
include tb/stepping_f.mk
include tools/bench.mk

.PHONY: help test ci signoff-ci signoff eco-views worst-paths

help:
	@echo "make test       the checks that run on every landing (CI)"
	@echo "make bench      every testbench run in the simulator"
	@echo "make synth floorplan place   the layout flow by stage"
	@echo "make model      the Murphi models of the write scheduler (outside CI)"
	@echo "make e-model    the Murphi model of stepping E's held words (outside CI), make e-model-mutants its seeded faults"
	@echo "make model-queues   the proofs that the write queues never pass the ready threshold, with the queue mutants"
	@echo "make unit       the unit testbenches"
	@echo "make views      the hand-off views of stepping A (make eco-views for stepping B)"
	@echo "make f-ci       stepping F's checks of every landing, its bench beside the change's layout through placement"
	@echo "make signoff    every level built from the sources, judged by the sign-off command and the project's checks"

# Checks of every landing
# The layouts of steppings E and F run in the background beside every other check, each list in its own order,
# because stepping F's change starts from stepping E's routed block, which takes minutes that no other check of a
# landing spends. The copies of RTL and bench that both lists read are made first.
CI_SHARED := e-rtl e-tb f-rtl f-tb
CI_LAYOUT = $(E_CI_LAYOUT) $(F_CI_LAYOUT)
CI_OTHERS = signoff-ci ci-flow floorplan-check-bad equiv scan-check reset-x-check signoff-early c-ci d-ci $(E_CI_BENCH) \
	$(F_CI_BENCH)
test: ci
ci: $(CI_SHARED)
	@$(call side_by_side,ci,$(CI_LAYOUT),$(CI_OTHERS),build/ci_layout.log)

# Two lists of checks side by side, the first in the background, with its log printed once both have ended:
# $(call side_by_side,NAME,BACKGROUND,FOREGROUND,LOG)
side_by_side = mkdir -p $(dir $(4)); echo "$(1): layout checks in the background, log $(4)"; \
	$(MAKE) --no-print-directory $(2) > $(4) 2>&1 & background=$$!; \
	$(MAKE) --no-print-directory $(3); foreground=$$?; \
	wait $$background; background=$$?; \
	echo "$(1): layout checks"; cat $(4); \
	[ $$background -eq 0 ] || echo "$(1) FAIL: a layout check failed (log $(4))"; \
	[ $$foreground -eq 0 ] || echo "$(1) FAIL: a check in the foreground failed"; \
	[ $$foreground -eq 0 ] && [ $$background -eq 0 ]

# Stepping C's checks of every landing: its lock, design and bench, its flow through placement with the floorplan
# check on its own targets and on stepping A's (which must fail), the equivalence of its placed netlist with its
# RTL, and its constraints and taps before routing
.PHONY: c-ci c-signoff-ci c-signoff-early
c-ci: c-signoff-ci c-ci-flow c-floorplan-check-bad c-equiv c-signoff-early
c-signoff-ci: c-rtl c-tb
	signoff run signoff/ofdm_ilv_c.toml --only lock,design,bench --out build/signoff/ci_c -j 6
c-signoff-early: c-place
	signoff run signoff/ofdm_ilv_c.toml --early $(C_BUILD)/4_place.def --out build/signoff/early_c -j 6

# Stepping D's checks of every landing, as stepping C's: its lock, design and bench, its flow through placement with
# the floorplan check on its own targets and on stepping A's (which must fail), the equivalence of its placed netlist
# with its RTL, and its constraints and taps before routing
.PHONY: d-ci d-signoff-ci d-signoff-early
d-ci: d-signoff-ci d-ci-flow d-floorplan-check-bad d-equiv d-signoff-early
d-signoff-ci: d-rtl d-tb
	signoff run signoff/ofdm_ilv_d.toml --only lock,design,bench --out build/signoff/ci_d -j 6
d-signoff-early: d-place
	signoff run signoff/ofdm_ilv_d.toml --early $(D_BUILD)/4_place.def --out build/signoff/early_d -j 6

# Stepping E's checks of every landing, as stepping C's: its lock, design and bench, the lockstep run beside stepping
# C, its unchanged units proved equal to stepping C's, its flow through placement with the floorplan check on its own
# targets and on stepping A's (which must fail), the equivalence of its placed netlist with its RTL, and its
# constraints and taps before routing
.PHONY: e-ci e-signoff-ci e-signoff-early
E_CI_BENCH := e-signoff-ci e-lockstep e-unit-equiv
E_CI_LAYOUT := e-ci-flow e-floorplan-check-bad e-equiv e-signoff-early
E_CI := $(E_CI_BENCH) $(E_CI_LAYOUT)
e-ci: $(E_CI)
e-signoff-ci: e-rtl e-tb
	signoff run signoff/ofdm_ilv_e.toml --only lock,design,bench --out build/signoff/ci_e -j 6
e-signoff-early: e-place
	signoff run signoff/ofdm_ilv_e.toml --early $(E_BUILD)/4_place.def --out build/signoff/early_e -j 6

# Stepping F's checks of every landing: its lock, design and bench, its own bench's runs, the lockstep run beside
# stepping E and its unchanged units proved equal to stepping E's, and the change on stepping E's routed block
# through placement, with the flow and floorplan checks, the tree check, the equivalence of its placed netlist with
# its RTL, its scan chains and reset states, and its constraints and taps before routing. The layout runs in the
# background.
.PHONY: f-ci
F_CI_BENCH := f-signoff-ci f-bench f-lockstep f-unit-equiv
F_CI_LAYOUT := f-place f-ci-flow f-floorplan-check-bad f-cts-check f-place-equiv f-place-scan-check f-place-reset-x-check \
	f-signoff-early
f-ci: f-rtl f-tb
	@$(call side_by_side,f-ci,$(F_CI_LAYOUT),$(F_CI_BENCH),$(F_BUILD)/ci_layout.log)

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
# The six steppings are built to GDS and their views side by side (stepping B after stepping A and stepping F after
# stepping E, whose routed blocks they change). The command then judges them in two waves, steppings A, C and E and
# then B, D and F, whose runs share the cores, and the project's own checks run on the routed databases, each
# stepping's list beside the others.
# A run holds up to about 21 GB in its first ten minutes of timing and extraction and about 13 GB through its DRC,
# so the third run of a wave starts SIGNOFF_STAGGER_S later, once the first two have reached their DRC.
# Every check runs even after one fails, and each stepping's verdict is printed. A miss that stands in
# signoff/pending leaves the target open rather than failed: the command's rows under a stepping's own name, which
# leave the other steppings' verdicts as they are, and the project's checks under their make target as the key.
# Any other failure fails the target.
SIGNOFF_CHECKS := worst-paths scan-check reset-x-check spare-check cts-check route-check equiv idle-power unit eco-equiv \
	eco-xor eco-bench
SIGNOFF_C_CHECKS := c-worst-paths c-scan-check c-reset-x-check c-spare-check c-cts-check c-route-check c-equiv c-idle-power
SIGNOFF_D_CHECKS := d-worst-paths d-scan-check d-reset-x-check d-spare-check d-cts-check d-route-check d-equiv d-idle-power \
	d-floorplan-check-bad
SIGNOFF_E_CHECKS := e-worst-paths e-scan-check e-reset-x-check e-spare-check e-cts-check e-route-check e-equiv e-idle-power \
	e-floorplan-check-bad e-lockstep e-lockstep-sim e-lockstep-bad e-unit-equiv e-power-breakdown e-sram-accesses
SIGNOFF_F_CHECKS := f-worst-paths f-scan-check f-reset-x-check f-spare-check f-cts-check f-route-check f-clock-corners \
	f-equiv f-idle-power f-floorplan-check-bad f-feeds-check f-bench f-bench-gates f-lockstep f-lockstep-bad f-unit-equiv \
	f-power-breakdown
# Proofs that answer survivors of the mutant check, which read the RTL alone
SIGNOFF_P_CHECKS := lost-reset-proofs lost-reset-proofs-bad model-queues forced-threshold-proofs buffer-select-proofs \
	apply-proofs
# Stepping E's idle states against stepping C's, once both lists above have measured them
SIGNOFF_CE_CHECKS := e-idle-against-c e-idle-against-c-bad
# Stepping F's idle states beside stepping E's, once both have measured them
SIGNOFF_EF_CHECKS := f-idle-against-e f-idle-against-e-bad
SIGNOFF_ALL_CHECKS := $(SIGNOFF_CHECKS) $(SIGNOFF_C_CHECKS) $(SIGNOFF_D_CHECKS) $(SIGNOFF_E_CHECKS) $(SIGNOFF_F_CHECKS) \
	$(SIGNOFF_P_CHECKS) $(SIGNOFF_CE_CHECKS) $(SIGNOFF_EF_CHECKS)
SIGNOFF_ROUTED := CHECKS_DATABASE=$(FLOW_BUILD)/final.odb
SIGNOFF_C_ROUTED := CHECKS_DATABASE=$(C_BUILD)/final.odb
SIGNOFF_D_ROUTED := CHECKS_DATABASE=$(D_BUILD)/final.odb
SIGNOFF_E_ROUTED := CHECKS_DATABASE=$(E_BUILD)/final.odb
SIGNOFF_F_ROUTED := F_CHECKS_STAGE=final F_GATE_NETLIST=$(F_BUILD)/final.v
SIGNOFF_CONFIGS := ofdm_ilv ofdm_ilv_b ofdm_ilv_c ofdm_ilv_d ofdm_ilv_e ofdm_ilv_f
SIGNOFF_WAVES := ofdm_ilv+ofdm_ilv_c+ofdm_ilv_e ofdm_ilv_b+ofdm_ilv_d+ofdm_ilv_f
SIGNOFF_CORES ?= 15
SIGNOFF_STAGGER_S ?= 720

# One stepping's checks, each after the last, with their failures in build/signoff_checks_NAME.failed:
# $(call signoff_checks,NAME,CHECKS,SETTINGS)
signoff_checks = (failed=""; for check in $(2); do echo "signoff: make $$check"; \
		$(MAKE) --no-print-directory $$check $(3) || failed="$$failed $$check"; done; \
		echo "$$failed" > build/signoff_checks_$(1).failed) > build/signoff_checks_$(1).log 2>&1

signoff:
	@start=$$(date +%s); mkdir -p build; rm -f build/signoff_checks_*.failed; \
	echo "signoff: building the six steppings side by side (logs build/signoff_build_*.log)"; \
	( $(MAKE) --no-print-directory gds views && $(MAKE) --no-print-directory eco eco-report eco-views ) \
		> build/signoff_build_ab.log 2>&1 & ab=$$!; \
	$(MAKE) --no-print-directory c-route c-gds c-views > build/signoff_build_c.log 2>&1 & c=$$!; \
	$(MAKE) --no-print-directory d-route d-gds d-views > build/signoff_build_d.log 2>&1 & d=$$!; \
	( $(MAKE) --no-print-directory e-route e-gds e-views \
		&& $(MAKE) --no-print-directory f-rtl f-tb f-synth f-route f-gds f-report f-views ) \
		> build/signoff_build_ef.log 2>&1 & e=$$!; \
	built=1; \
	wait $$ab || { echo "signoff FAIL: stepping A or B did not build"; tail -20 build/signoff_build_ab.log; built=0; }; \
	wait $$c || { echo "signoff FAIL: stepping C did not build"; tail -20 build/signoff_build_c.log; built=0; }; \
	wait $$d || { echo "signoff FAIL: stepping D did not build"; tail -20 build/signoff_build_d.log; built=0; }; \
	wait $$e || { echo "signoff FAIL: stepping E or F did not build"; tail -20 build/signoff_build_ef.log; built=0; }; \
	[ $$built -eq 1 ] || exit 1; \
	echo "signoff: all six steppings built in $$(( $$(date +%s) - start )) s"; \
	failed=""; open=""; \
	for wave in $(SIGNOFF_WAVES); do \
		configs=$${wave//+/ }; pids=""; index=0; \
		jobs=$$(( $(SIGNOFF_CORES) / $$(echo $$configs | wc -w) )); \
		for config in $$configs; do \
			index=$$(( index + 1 )); [ $$index -le 2 ] || sleep $(SIGNOFF_STAGGER_S); \
			echo "signoff: signoff run signoff/$$config.toml -j $$jobs"; \
			signoff run signoff/$$config.toml -j $$jobs > build/signoff_$$config.log 2>&1 & pids="$$pids $$!"; \
		done; \
		wait $$pids; \
		for config in $$configs; do \
			verdict=$$(tail -1 build/signoff_$$config.log); echo "$$verdict"; \
			case "$$verdict" in \
				"SIGNOFF PASS"*) ;; \
				"SIGNOFF OPEN"*) open="$$open $$config";; \
				*) failed="$$failed $$config";; \
			esac; \
		done; \
	done; \
	echo "signoff: judged in $$(( $$(date +%s) - start )) s; the project's checks follow (logs build/signoff_checks_*.log)"; \
	$(call signoff_checks,a,$(SIGNOFF_CHECKS),$(SIGNOFF_ROUTED)) & a=$$!; \
	$(call signoff_checks,c,$(SIGNOFF_C_CHECKS),$(SIGNOFF_C_ROUTED)) & c=$$!; \
	$(call signoff_checks,d,$(SIGNOFF_D_CHECKS),$(SIGNOFF_D_ROUTED)) & d=$$!; \
	$(call signoff_checks,e,$(SIGNOFF_E_CHECKS),$(SIGNOFF_E_ROUTED)) & e=$$!; \
	$(call signoff_checks,f,$(SIGNOFF_F_CHECKS),$(SIGNOFF_F_ROUTED)) & f=$$!; \
	$(call signoff_checks,p,$(SIGNOFF_P_CHECKS),) & p=$$!; \
	wait $$a $$c $$d $$e $$f $$p; \
	$(call signoff_checks,ce,$(SIGNOFF_CE_CHECKS),); \
	$(call signoff_checks,ef,$(SIGNOFF_EF_CHECKS),); \
	missed=""; \
	for list in a c d e f p ce ef; do \
		grep -h "^signoff: make" build/signoff_checks_$$list.log; \
		test -f build/signoff_checks_$$list.failed || { failed="$$failed checks-$$list"; continue; }; \
		missed="$$missed $$(cat build/signoff_checks_$$list.failed)"; \
	done; \
	pending=$$(awk '$$1 !~ /^#/ && $$1 !~ /:/ { print $$1 }' signoff/pending); \
	for check in $$missed; do \
		if echo "$$pending" | grep -qx -- "$$check"; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	done; \
	for check in $$pending; do \
		case " $(SIGNOFF_ALL_CHECKS) " in *" $$check "*) \
			case " $$missed " in *" $$check "*) ;; *) echo "signoff: $$check passed, so its pending row must go"; \
				failed="$$failed $$check";; esac;; \
		esac; \
	done; \
	failed=$$(echo $$failed); open=$$(echo $$open); \
	echo "signoff: finished in $$(( $$(date +%s) - start )) s"; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "signoff: verdict $$config: $$(tail -1 build/signoff_$$config.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff FAIL: $$failed$${open:+ (pending: $$open)}"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff OPEN: every miss is pending: $$open"; exit 0; fi; \
	echo "signoff PASS: all six steppings and every check"
