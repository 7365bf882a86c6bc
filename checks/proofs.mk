# Proofs that answer mutant survivors

PROOF_BUILD := build/proofs

.PHONY: forced-threshold-proofs buffer-select-proofs

# No write queue reaches its forced-write tap, in steppings A, B (also C and D) and E (also F)
forced-threshold-proofs: $(ECO_RTL)/patched $(E_RTL)/patched
	checks/forced_threshold_proof.sh rtl/write_scheduler.sv FORCED_AT_DEPTH $(PROOF_BUILD)/forced_threshold_a
	checks/forced_threshold_proof.sh $(ECO_RTL)/write_scheduler.sv "" $(PROOF_BUILD)/forced_threshold_b
	checks/forced_threshold_proof.sh $(E_RTL)/write_scheduler.sv CELL_PAIR $(PROOF_BUILD)/forced_threshold_e

# Buffer 1 selected in every read cycle changes no output of the frequency interleaver, in steppings A to D and E to F
buffer-select-proofs:
	checks/buffer_select_proof.sh rtl/freq_interleaver.sv "" $(PROOF_BUILD)/buffer_select_a
	checks/buffer_select_proof.sh rtl/stepping_e/freq_interleaver.sv MACRO_GATES $(PROOF_BUILD)/buffer_select_e
