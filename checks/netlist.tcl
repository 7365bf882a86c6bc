# Netlist of a layout database

source flow/cells.tcl
read_db $::env(CHECKS_DATABASE)

# Write the logic without taps and fill
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(CHECKS_NETLIST)
set count [llength [[ord::get_db_block] getInsts]]
puts "netlist: $count instances in $::env(CHECKS_DATABASE), written to $::env(CHECKS_NETLIST)"
