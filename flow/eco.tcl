# Metal-only changes of stepping B

source flow/setup.tcl
set ::clock_tree_built 1
set base $::env(ECO_BASE)
read_db $base/final.odb
set_wire_values
read_constraints
set_layers
set block [ord::get_db_block]
puts "eco: base $base/final.odb, changes $::env(ECO_CHANGES)"

# Note the placement of the base
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched {}
set used {}

# Net by name, which must exist
proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the base" }
    return $net
}

# Output net of a flop or cell by instance name
proc eco_output {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the base" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
    return $net
}

# Net that a port's own buffer drives or is driven by
# Every switching port meets one buffer, and new loads go behind it so that the port keeps its buffer alone.
proc eco_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal]} { return [[$inst findITerm X] getNet] }
        if {[$iterm isOutputSignal]} { return [[$inst findITerm A] getNet] }
    }
    error "eco: no buffer on port $port"
}

# Driver net behind a chain of buffers
proc eco_unbuffered {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

# Take an unused spare
# A spare is unused while every input is still on its tie net, the flop's D included. The spare and its tie net
# lose their dont_touch for the change, because the database refuses to rewire either.
proc eco_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no spare $name in the base" }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {CLK RESET_B SCE SCD}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { error "eco: spare $name/$pin is in use" }
        $net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    dict set ::used $name 1
    return $inst
}

# Move one pin to another net
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# Give a spare's output a net of its own
proc eco_output_net {inst name} {
    set pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    eco_connect $inst $pin $net
    return $net
}

# Move every load of a net to another
proc eco_move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} { eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $to }
    }
    foreach bterm [$from getBTerms] { error "eco: net [$from getName] drives port [$bterm getName]" }
}

# Make the changes on the global routes
global_route -start_incremental
foreach change $::env(ECO_CHANGES) {
    source flow/eco_change_$change.tcl
}

# Keep the used spares and the tie nets from later repair
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_1"} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# Route the changed nets again
# Only nets whose pins changed lose their wires. Placement and fill stay as they are, so every layer up to li1
# keeps the base's shapes.
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build/final.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count 4
set antennas [check_antennas -report_file $build/final.antenna.rpt]

# Hold the placement to the base
set added 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} { incr added; continue }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $placed $name]} { lappend changed $name }
}
set removed [expr {[dict size $placed] - ([llength [$block getInsts]] - $added)}]
set violations 0
if {[file exists $build/final.drc.rpt]} {
    set in [open $build/final.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $in]]
    close $in
}
set report [open $build/eco.rpt w]
puts $report "changes $::env(ECO_CHANGES)"
puts $report "spares_used [dict size $used] [lsort [dict keys $used]]"
puts $report "nets_changed [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "net $name" }
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved_or_resized [llength $changed]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
puts "eco: [dict size $used] spares, [dict size $touched] nets, $added cells added, $removed removed,\
    [llength $changed] moved or resized, $violations router and $antennas antenna violations"
if {$added || $removed || [llength $changed]} { error "eco: the placement differs from the base: [lrange $changed 0 9]" }

save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
puts "wrote $build/final.v"
