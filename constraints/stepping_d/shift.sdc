# ofdm_ilv stepping D scan shift mode

# Core clock
# The tester shifts at 25 MHz with an even duty cycle.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.37 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Built clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode holds the scan enable high, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers, so the tester holds the resets.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# The SRAMs have a typical view only, so their delays take 10% either way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit
# The SRAM view limits address and mask slew to 0.04 ns, which no cell drives, and its checks do not vary with slew.
# Those pins are held to this design-wide limit, the cells' own 1.5 ns, instead.
set_max_transition 1.5 [current_design]

# Port budgets from the mean clock arrival
# The functional ports keep their functional budgets, which the slower clocks leave easy.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Cell input link
set cell_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_outside -max 5.5 $cell_inputs
set_input_delay {*}$core_outside -min 0.0 $cell_inputs
set_output_delay {*}$core_outside -max 5.5 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# Cell output link
set cell_outputs [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_outside -max 4.9 $cell_outputs
set_output_delay {*}$core_outside -min 0.0 $cell_outputs
set_input_delay {*}$core_outside -max 4.9 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# APB bus and interrupt
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" {apb_* irq}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 5 hold core flops and chains 6 and 7 APB flops. Each scan pin gets a quarter of the 40 ns period.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set apb_scan [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_input_delay {*}$apb_outside -max 10.0 $apb_scan
set_input_delay {*}$apb_outside -min 0.0 $apb_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set apb_scan [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 10.0 $core_scan
set_output_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$apb_outside -max 10.0 $apb_scan
set_output_delay {*}$apb_outside -min 0.0 $apb_scan

# Clock domain crossings
# The functional crossings keep their bound of 8 ns in shift, where no chain crosses between the clocks. The bound
# stays below the functional core period of 9.765 ns, as in the functional mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not checked on a crossing, because the two edges have no fixed relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same for crossings into the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n reaches every core flop directly while the synchronizers are bypassed. Its path keeps the functional bound
# of 8 ns, below one functional core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Its release has no fixed relation to clk, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]
# preset_n enters the APB domain the same way and gets the same bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports preset_n]
# Its release has no fixed relation to pclk.
set_false_path -hold -from [get_ports preset_n]
