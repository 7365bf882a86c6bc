name = "ofdm_ilv_e"
include = ["signoff/ofdm_ilv_e.limits.toml", "signoff/ofdm_ilv_e.feeds.toml", "signoff/ofdm_ilv.coverage.toml"]
design = "designs/ofdm_ilv_e.json"

# Stepping E: stepping C with lower power, its changed units in rtl/stepping_e (flow/stepping_e.mk)
[files]
synth = "build/ofdm_ilv_e/synth/ofdm_ilv.v"
def = "build/ofdm_ilv_e/final.def"
gds = "build/ofdm_ilv_e/final.gds"

# Stepping B's own runs, which stepping E shares
# The design's bench is stepping A's, patched by make e-tb as make eco-tb patches it for stepping B, and it runs
# all twelve of stepping A's runs. Stepping B's own bench adds the lower thresholds and the buffer error bit's own
# corner cases. The command runs both under coverage and mutants.
[[extra_bench]]
top = "ofdm_ilv_b_tb"
files = ["tb/ofdm_ilv_tb_pkg.sv", "tb/ofdm_ilv_b_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=buffer_error", "+test=thresholds", "+test=held_queue"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/ofdm_ilv_e/lib/sram_antenna.lef"

# The SRAM view limits address and mask slew to 0.04 ns, which no cell of the kit drives; the pins are held to the
# constraints' 1.5 ns, and the view's setup and hold do not vary with slew.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is met by no cell of the kit, and its checks do not depend on slew"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after placement, and the RTL drives scan_out low"

# Clocks, resets and test controls
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "preset_n"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_mode"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan chains, a quarter of the core clock's period at the pins
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_apply.apply_ack", "u_config_apply.show_configured", "u_config_apply.show_merged", "u_config_regs.apply_commit", "u_config_regs.apply_request", "u_config_regs.inject_request", "u_config_regs.test_queue_hold", "u_status_sync.inject_ack", "u_status_sync.kind[*].ack", "u_status_sync.kind[*].request"]
reason = "the four-phase request and acknowledge of the apply with its commit, the injection and the five event kinds, and the status and test levels, each through a two-flop sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.held_n", "u_reset_sync_core.meta"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_reset_sync_apb.held_n", "u_reset_sync_apb.meta"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.stage_*", "u_config_regs.band[*].first_index", "u_config_regs.band[*].last_index", "u_config_regs.pilot_entry[*].index"]
reason = "the staging registers cannot be written from the write of CTRL.APPLY until the apply ends, which follows the core's acknowledge, and the merge loads them only under the synchronized request before it acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.inject_request_target", "u_config_regs.inject_request_mask", "u_config_regs.inject_request_buffer"]
reason = "the injection fields are held while the injection request is high and loaded under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_apply.apply_error"]
reason = "the apply error flag is held while the acknowledge is high and taken under the synchronized acknowledge"

# Inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the byte address bits are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a writable bit at these positions; every other bit is written by some register"

# Enable terms of the unit clock gates
# Stepping E replaces the files of the write scheduler and the frequency interleaver, so its faults are planted in
# its own copies in rtl/stepping_e/, which make e-rtl carries into stepping E's RTL.
[[fault]]
patch = "tests/faults/stepping_e/time_gate_queue.patch"
build = "make e-rtl"
fails = "bench:run/test=pauses"

[[fault]]
patch = "tests/faults/stepping_e/time_gate_injection_taken.patch"
build = "make e-rtl"
fails = "bench:run/test=pauses"

[[fault]]
patch = "tests/faults/stepping_e/frequency_gate_uncorrectable.patch"
build = "make e-rtl"
fails = "bench:run/test=pauses"
