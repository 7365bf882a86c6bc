# Proofs that a lost reset changes no port

# Each proof compares a unit with its mutant, the same unit with one register's reset taken off, in a harness that
# holds the unit's clock gates open in reset and releases the reset through the real synchronizer, as the top does.
# The solver (property-directed reachability) shows that nothing that the rest of the block reads from the unit ever
# differs, from a start of zeros and with scan_en and scan_mode low. The frequency interleaver stays one copy with
# the mutated register beside the real one, so that both read the same SRAM data, and its unit clock gate and event
# crossing are doubled. It is proved in its form of steppings A to D and in that of steppings E and F.
LOST_RESET_DIR := build/lost_reset
LOST_RESET_TIMEOUT := 1800
LOST_RESET_CELL := tb/models/sky130_fd_sc_hd__sdlclkp_1.v
LOST_RESET_FREQUENCY := status_sync sync_bit reset_sync clock_gate secded_encode secded_decode sram_512x32
LOST_RESET_FRAMING := framing_counter sync_bit reset_sync clock_gate

.PHONY: lost-reset-proofs lost-reset-proofs-bad

# Stage one proof's folder: $(call lost_reset_stage,NAME,SBY,RTL_FILES)
define lost_reset_stage
	rm -rf $(LOST_RESET_DIR)/$(1) && mkdir -p $(LOST_RESET_DIR)/$(1)/rtl
	cp checks/lost_reset/$(2).sby checks/lost_reset/$(2).sv checks/lost_reset/sram_stub.sv $(LOST_RESET_DIR)/$(1)/
	cp $(3) $(LOST_RESET_CELL) $(LOST_RESET_DIR)/$(1)/rtl/
endef

lost-reset-proofs: $(E_RTL)/patched $(F_RTL)/patched
	@$(call lost_reset_stage,frequency_a,frequency_event,$(addprefix rtl/,$(addsuffix .sv,$(LOST_RESET_FREQUENCY))))
	@python3 checks/lost_reset/derive.py shadow rtl/freq_interleaver.sv \
		$(LOST_RESET_DIR)/frequency_a/freq_interleaver_shadow.sv freq_interleaver event_buffer_corrected busy
	@$(call lost_reset_stage,frequency_e,frequency_event,$(addprefix $(E_RTL)/,$(addsuffix .sv,$(LOST_RESET_FREQUENCY))))
	@python3 checks/lost_reset/derive.py shadow $(E_RTL)/freq_interleaver.sv \
		$(LOST_RESET_DIR)/frequency_e/freq_interleaver_shadow.sv freq_interleaver event_buffer_corrected busy
	@$(call lost_reset_stage,framing_f,framing_count,$(addprefix $(F_RTL)/,$(addsuffix .sv,$(LOST_RESET_FRAMING))))
	@python3 checks/lost_reset/derive.py mutant $(F_RTL)/framing_counter.sv \
		$(LOST_RESET_DIR)/framing_f/framing_counter_mutant.sv framing_counter count_low
	@failed=""; \
	for proof in frequency_a:frequency_event frequency_e:frequency_event framing_f:framing_count; do \
		name=$${proof%%:*}; sby=$${proof#*:}; \
		echo "lost reset $$name: proving, log $(LOST_RESET_DIR)/$$name/run.log"; \
		start=$$(date +%s); \
		(cd $(LOST_RESET_DIR)/$$name && timeout $(LOST_RESET_TIMEOUT) sby -f $$sby.sby > run.log 2>&1); \
		verdict=$$(grep -ho "DONE ([A-Z]*" $(LOST_RESET_DIR)/$$name/run.log | tail -1 | sed 's/DONE (//'); \
		echo "lost reset $$name: $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s"; \
		[ "$$verdict" = "PASS" ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "lost-reset-proofs FAIL:$$failed"; exit 1; fi; \
	echo "lost-reset-proofs: every proof passed"

# The framing proof with the counter's gates shut in reset, which must fail: the low byte then keeps its count
# through an APB reset
lost-reset-proofs-bad: $(F_RTL)/patched
	@$(call lost_reset_stage,framing_bad,framing_count,$(addprefix $(F_RTL)/,$(addsuffix .sv,$(LOST_RESET_FRAMING))))
	@python3 checks/lost_reset/derive.py mutant $(F_RTL)/framing_counter.sv \
		$(LOST_RESET_DIR)/framing_bad/framing_counter_mutant.sv framing_counter count_low
	@sed -i 's/(!rst_apb_n),$$/(1'"'"'b0),/' $(LOST_RESET_DIR)/framing_bad/framing_count.sv
	@(cd $(LOST_RESET_DIR)/framing_bad && timeout $(LOST_RESET_TIMEOUT) sby -f framing_count.sby > run.log 2>&1); \
	verdict=$$(grep -ho "DONE ([A-Z]*" $(LOST_RESET_DIR)/framing_bad/run.log | tail -1 | sed 's/DONE (//'); \
	if [ "$$verdict" != "FAIL" ]; then echo "lost-reset-proofs-bad: the proof gave $${verdict:-no verdict}"; exit 1; fi; \
	grep -h "failed assertion" $(LOST_RESET_DIR)/framing_bad/run.log | sed 's/.*summary: */lost-reset-proofs-bad: /'; \
	echo "lost-reset-proofs-bad: the proof failed with the gates shut in reset, as it should"
