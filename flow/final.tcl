# Fill and final database of ofdm_ilv

source flow/setup.tcl
load_stage 7_route
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/final.placement.rpt

# Count what the router left
# The final database is written before any extraction, which would drop the router's patches.
file delete $build/final.drc.rpt
detailed_route -check_only -output_drc $build/final.drc.rpt
if {![file exists $build/final.drc.rpt]} { error "final: the router wrote no report" }
set in [open $build/final.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "final: $violations router violations"
set antennas [check_antennas -report_file $build/final.antenna.rpt]
puts "final: $antennas antenna violations"

save_stage final

# Write the netlist without taps and fill
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
puts "wrote $build/final.v"
