name = "ofdm_ilv_f"
include = ["signoff/ofdm_ilv_e.limits.toml", "signoff/ofdm_ilv_e.feeds.toml", "signoff/ofdm_ilv.coverage.toml"]
design = "designs/ofdm_ilv_f.json"

# Stepping E's build folder, whose routed block the change starts from
[vars]
base = "build/ofdm_ilv_e"

# Stepping F: two framing counters added to stepping E's routed block by a functional change (flow/stepping_f.mk)
# The change keeps stepping E's power grid, so the met5 straps and the feed points at their ends are stepping E's,
# and make f-feeds-check compares them on the routed block.
[files]
synth = "build/ofdm_ilv_f/synth/ofdm_ilv.v"
def = "build/ofdm_ilv_f/final.def"
gds = "build/ofdm_ilv_f/final.gds"

# Functional change on stepping E's routed block
# No cell of stepping E moves, changes size or goes, and the ports, pins, outline and power straps stay. New cells
# take free sites, and only nets whose pins change are routed again. The clock trees keep their cells and places,
# and gain only the new flops and gates as sinks.
[frozen]
start = "$base/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5"]
except = ["u_short_symbols_pending.*", "u_discarded_cells_pending.*", "u_config_regs.u_framing_registers.*", "u_input_stage.event_short_symbol*", "u_input_stage.event_discard*", "u_input_stage.eco_gate_clock_buffer"]
reason = "The flops and clock gates of the two pending counts and the two counters, and the input stage's two event flops, are new sinks of the clock trees, and the core's four new gates take a new clock buffer on the input stage's gate trunk."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Size of the change, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# Stepping B's own runs, which stepping F shares
# The design's bench is stepping E's, patched by make f-tb to read the framing counters at 0x040 and 0x044, which
# stepping E refuses with a slave error. Stepping B's own bench adds the lower thresholds and the buffer error
# bit's own corner cases. The command runs both under coverage and mutants.
[[extra_bench]]
top = "ofdm_ilv_b_tb"
files = ["tb/ofdm_ilv_tb_pkg.sv", "tb/ofdm_ilv_b_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=buffer_error", "+test=thresholds", "+test=held_queue"]

# Stepping F's own runs
# The framing counters at full rate, at N = 1 to 3, at saturation, under a clear in each pclk cycle around a
# transfer, and under each reset and both in each clk cycle of a transfer.
[[extra_bench]]
top = "ofdm_ilv_f_tb"
files = ["tb/ofdm_ilv_tb_pkg.sv", "tb/ofdm_ilv_f_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=discards", "+test=short_symbols", "+test=saturation", "+test=clear", "+test=core_reset", "+test=apb_reset", "+test=both_resets", "+test=one_cell"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$base/lib/sram_antenna.lef"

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

# Framing counts
[[crossing]]
scheme = "synchroniser"
from = ["u_short_symbols_pending.request", "u_discarded_cells_pending.request", "u_config_regs.u_framing_registers.u_short_symbols.ack", "u_config_regs.u_framing_registers.u_discarded_cells.ack"]
reason = "the four-phase request and acknowledge that pass each framing count to its counter, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_short_symbols_pending.held", "u_discarded_cells_pending.held"]
reason = "a held count loads only as its request rises and stays while the request is high, and the counter adds it only in the cycle after the synchronized request rises"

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
# Stepping E's faults, planted in rtl/stepping_e/ and carried through stepping E's RTL into stepping F's copy.
[[fault]]
patch = "tests/faults/stepping_e/time_gate_queue.patch"
build = "make f-rtl"
fails = "bench:run/test=pauses"

[[fault]]
patch = "tests/faults/stepping_e/time_gate_injection_taken.patch"
build = "make f-rtl"
fails = "bench:run/test=pauses"

[[fault]]
patch = "tests/faults/stepping_e/frequency_gate_uncorrectable.patch"
build = "make f-rtl"
fails = "bench:run/test=pauses"

# Framing counters
# Each fault is planted in stepping F's patch. The command runs the own bench only under coverage and mutants, so
# the own run that catches a fault is named as a command.
[[fault]]
patch = "tests/faults/stepping_f/held_gate_reset.patch"
build = "make f-rtl"
command = "make f-bench F_BENCH_RUNS=f:core_reset"
says = "f-bench FAIL: f:core_reset"

[[fault]]
patch = "tests/faults/stepping_f/clear_meets_transfer.patch"
build = "make f-rtl"
command = "make f-bench F_BENCH_RUNS=f:clear"
says = "f-bench FAIL: f:clear"

[[fault]]
patch = "tests/faults/stepping_f/counter_wraps.patch"
build = "make f-rtl"
command = "make f-bench F_BENCH_RUNS=f:saturation"
says = "f-bench FAIL: f:saturation"

[[fault]]
patch = "tests/faults/stepping_f/slave_error_kept.patch"
build = "make f-rtl"
fails = "bench:run/test=apb_reset"
