# ofdm_ilv stepping D functional mode, the 102.4 MHz speed grade

# Core clock
# The 102.4 MHz core clock is the 204.8 MHz sample clock divided by two, so its phases are nominally 4.883 ns each.
# The chip's tree and the divider may distort that, and the interface allows a duty cycle of 45% to 55%. The SRAMs
# give read data after the falling edge, so the phase that binds is the low one: it is taken at the short bound,
# 45% of 9.765 ns, 4.394 ns.
create_clock -name clk -period 9.765 -waveform {0 5.371} [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.37 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Built clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers and clock gates in their functional state.
set_case_analysis 0 [get_ports scan_mode]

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
# Chains 0 to 5 hold core flops and chains 6 and 7 APB flops. Each scan pin gets a quarter of its clock's period:
# 2.4 ns of the core's 9.765 ns and 5 ns of the APB clock's 20 ns.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set apb_scan [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 2.4 $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_input_delay {*}$apb_outside -max 5.0 $apb_scan
set_input_delay {*}$apb_outside -min 0.0 $apb_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set apb_scan [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 2.4 $core_scan
set_output_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$apb_outside -max 5.0 $apb_scan
set_output_delay {*}$apb_outside -min 0.0 $apb_scan

# Clock domain crossings
# Every crossing between the asynchronous clk and pclk passes a two-flop synchronizer or is data held still and
# qualified by one, so its path needs only to settle within one period of the capturing clock. The bound of 8 ns is
# below the shorter period, the core's 9.765 ns, in both directions, so no crossing takes longer than a core cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core, where a path longer than 9.765 ns could reach a synchronizer's
# first stage a core cycle late.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not checked on a crossing, because the two edges have no fixed relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same for crossings into the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n is asserted asynchronously and released through its reset synchronizer, so its path is bounded like a
# crossing, at 8 ns, below one core period of 9.765 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Its release has no fixed relation to clk, so removal is not checked.
set_false_path -hold -from [get_ports rst_n]
# preset_n enters the APB domain the same way and gets the same bound, below both clocks' periods.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports preset_n]
# Its release has no fixed relation to pclk.
set_false_path -hold -from [get_ports preset_n]
