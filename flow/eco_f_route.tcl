# Stepping F: routing of the changed nets alone

# Read the placed ECO from its DEF
# This scratch session starts from the DEF, because the held wiring below is built on nets read from it.
source flow/setup.tcl
set ::clock_tree_built 1
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/4_place.def
set_wire_values
read_constraints
set_layers
set block [ord::get_db_block]

set changed {}
set in [open $build/eco_nets.txt]
foreach name [split [string trim [read $in]] \n] { dict set changed $name 1 }
close $in
puts "eco route: [dict size $changed] changed nets"

# Hold every other net's wiring as fixed shapes
# The router moves wires of neighbouring nets to make way, clock trunks too, so each untouched net becomes special
# for this session, with its wires and vias as special shapes that routing cannot move. Only the changed nets are
# then routed, and their wires alone are taken into the ECO's DEF.
set held {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held as fixed wiring"

# Route the changed nets
pad_cells
global_route -verbose
set_thread_count 8
detailed_route -output_drc $build/7_route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
    -bridge_antennas
set_thread_count 4
set antennas [check_antennas -report_file $build/7_route.antenna.rpt]
set in [open $build/7_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "eco route: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} { error "eco route: $violations router and $antennas antenna violations" }

# Write the changed nets' wiring
# The held shapes are dropped first, since the DEF writer refuses special wires of odd width, and the splice takes
# only the changed nets from this DEF.
foreach net $held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $build/7_route.changed.def
puts "wrote $build/7_route.changed.def"
