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
