# Stepping F: fill and final database

# Read the spliced DEF
# Every untouched net keeps stepping E's wiring line for line, and the changed nets carry the scratch session's.
source flow/setup.tcl
set ::clock_tree_built 1
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/7_route.def
set_wire_values
read_constraints
set_layers
set block [ord::get_db_block]
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# Fill the sites that the new cells left free
# The new fill takes names of its own, so that no fill cell of stepping E is matched by name to a new one.
filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect
check_placement -verbose -report_file_name $build/final.placement.rpt

# Count what the router left
file delete $build/final.drc.rpt
detailed_route -check_only -output_drc $build/final.drc.rpt
if {![file exists $build/final.drc.rpt]} { error "eco final: the router wrote no report" }
set in [open $build/final.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $in]]
close $in
set antennas [check_antennas -report_file $build/final.antenna.rpt]
puts "eco final: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} { error "eco final: $violations router violations, $antennas antenna violations" }

save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
puts "wrote $build/final.v"
