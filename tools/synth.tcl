# Synthesis of ofdm_ilv

# Read the run's settings
set out_dir $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
source flow/cells.tcl
set_thread_count 4

# Read the slow corner and the SRAM view
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
set_dont_use [concat $dont_use_cells $synthesis_only_dont_use]
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO]

# Read the technology and the cell outlines
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
read_lef $::env(SYNTH_SRAM_LEF)

# Keep every register of the RTL
# Registers that are constant or equal from reset on stay, with their names and polarity, so that the rtl and
# equivalence checks pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set includes {}
foreach dir $::env(SYNTH_INCLUDE) { lappend includes -include $dir }
read_rtl -top $top {*}$includes {*}$::env(SYNTH_SOURCES)
link_design

# Keep the instantiated clock gates
# A gate whose enable is tied high would otherwise be removed with its test enable.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# Keep the threshold taps
# Each tap is the one net that a metal-only change of a write-queue threshold moves, so it must not be merged away.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__buf_2"]

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out_dir/stages

# Write the netlist and reports
file mkdir $out_dir
write_netlist $out_dir/$top.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
