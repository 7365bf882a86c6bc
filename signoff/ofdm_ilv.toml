include = "signoff/ofdm_ilv.limits.toml"
design = "design.json"

[files]
synth = "build/ofdm_ilv/synth/ofdm_ilv.v"
def = "build/ofdm_ilv/final.def"
gds = "build/ofdm_ilv/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/ofdm_ilv/lib/sram_antenna.lef"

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
