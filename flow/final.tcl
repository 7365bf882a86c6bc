# Fill and final database of ofdm_ilv

source flow/setup.tcl
load_stage 7_route
set block [ord::get_db_block]

# Count padded cells that touch logic
# Each padded cell of flow/cells.tcl must keep its free site on the sides that it pads, for the kit's npc.2 rule.
set left_edges {}
set right_edges {}
set padded {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $tap_cell} continue
    set box [$inst getBBox]
    dict lappend left_edges "[$box yMin] [$box xMin]" [$inst getName]
    dict lappend right_edges "[$box yMin] [$box xMax]" [$inst getName]
    if {[dict exists $padded_cells $master]} { lappend padded $inst }
}
set touching {}
foreach inst $padded {
    set box [$inst getBBox]
    lassign [dict get $padded_cells [[$inst getMaster] getName]] left right
    if {$left && [dict exists $right_edges "[$box yMin] [$box xMin]"]} {
        lappend touching "[dict get $right_edges "[$box yMin] [$box xMin]"]:[$inst getName]"
    }
    if {$right && [dict exists $left_edges "[$box yMin] [$box xMax]"]} {
        lappend touching "[$inst getName]:[dict get $left_edges "[$box yMin] [$box xMax]"]"
    }
}
puts "final: [llength $padded] padded cells, [llength $touching] of them touch a logic cell [lrange $touching 0 4]"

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

if {$violations || $antennas || [llength $touching]} {
    error "final: $violations router violations, $antennas antenna violations, [llength $touching] padded cells touching logic"
}

save_stage final

# Write the netlist without taps and fill
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
puts "wrote $build/final.v"
