# Fill and final database of ofdm_ilv

source flow/setup.tcl
load_stage 7_route
set block [ord::get_db_block]

# Count tie cells that touch logic
# The padding keeps a free site on either side of every tie cell, which the kit's npc.2 rule needs beside some cells.
set edges {}
set ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set box [$inst getBBox]
    if {[$master getName] eq $tie_cell} { lappend ties $inst; continue }
    dict lappend edges "[$box yMin] [$box xMin]" [$inst getName]
    dict lappend edges "[$box yMin] [$box xMax]" [$inst getName]
}
set touching {}
foreach inst $ties {
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        if {[dict exists $edges "[$box yMin] $x"]} { lappend touching "[$inst getName]:[dict get $edges "[$box yMin] $x"]" }
    }
}
puts "final: [llength $ties] tie cells, [llength $touching] of them touch a logic cell [lrange $touching 0 4]"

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
    error "final: $violations router violations, $antennas antenna violations, [llength $touching] tie cells touching logic"
}

save_stage final

# Write the netlist without taps and fill
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
puts "wrote $build/final.v"
