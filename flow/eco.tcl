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
set rewired {}
set moved_pins 0

# Registers by name
# A register's instance carries its RTL name, with its brackets escaped and a suffix from synthesis after a "$",
# both of which the key leaves out.
proc eco_rtl_name {inst} {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    return $name
}
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    dict lappend registers [eco_rtl_name $inst] $inst
}

# Register by its RTL name, which must exist once
proc eco_register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name in the base" }
    set insts [dict get $::registers $name]
    if {[llength $insts] != 1} { error "eco: [llength $insts] registers named $name in the base" }
    return [lindex $insts 0]
}

# Output net of a register
proc eco_register_output {name} {
    set net [[[eco_register $name] findITerm Q] getNet]
    if {$net eq "NULL"} { error "eco: register $name drives no net" }
    return $net
}

# Instance by name, which must exist
proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the base" }
    return $inst
}

# Driver of a net, or nothing for a port or an undriven net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Buffers and delay cells, which keep the function of their input
proc eco_is_buffer {inst} {
    regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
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

# Inverters
proc eco_is_inverter {inst} {
    regexp {__(inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

# Driver net behind a chain of buffers and inverter pairs
# Repair puts both kinds on long nets, and neither changes the function.
proc eco_unbuffered {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq ""} { return $net }
        if {[eco_is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {![eco_is_inverter $driver]} { return $net }
        set inner [[$driver findITerm A] getNet]
        while {[set second [eco_driver $inner]] ne "" && [eco_is_buffer $second]} { set inner [[$second findITerm A] getNet] }
        if {$second eq "" || ![eco_is_inverter $second]} { return $net }
        set net [[$second findITerm A] getNet]
    }
}

# Function of a net as its source net and an inversion
# Buffers and inverters are walked back to the first other driver, and the key names it with the count of
# inversions on the way, odd or even, so that two copies of one signal give the same key.
proc eco_key {net} {
    set inverted 0
    while {[set driver [eco_driver $net]] ne ""} {
        if {[eco_is_inverter $driver]} {
            set inverted [expr {!$inverted}]
        } elseif {![eco_is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return "[$net getName] $inverted"
}

# Net that carries a key's function
# An odd key needs an inverter on the source net or behind its buffers.
proc eco_key_net {key} {
    lassign $key name inverted
    set net [[ord::get_db_block] findNet $name]
    if {!$inverted} { return $net }
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[eco_is_inverter $inst]} { return [[$inst findITerm Y] getNet] }
            if {[eco_is_buffer $inst]} { lappend tree [[$inst findITerm X] getNet] }
        }
    }
    error "eco: no inverter on net $name"
}

# Register that drives a net through buffers and inverter pairs, by its RTL name
proc eco_source_register {net} {
    set driver [eco_driver [eco_unbuffered $net]]
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} { return "" }
    return [eco_rtl_name $driver]
}

# Gates in the fan-in of a net, to a depth in gates
# Buffers are passed without counting, and registers and ports end the walk.
proc eco_cone {net depth} {
    set gates {}
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            set driver [eco_driver [eco_unbuffered $net]]
            if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || $driver in $gates} continue
            lappend gates $driver
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set front $next
    }
    return $gates
}

# Nets that share an AND term with one input pin
# An AND-OR gate (a21o, a22oi and the like) ands the inputs of one letter, and an and or nand gate all of its own.
proc eco_and_partners {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {__a[0-9]+[a-z]*_[0-9]+$} $master] && [regexp {^([A-Z])[0-9]$} $pin -> letter]} {
        set pattern "^${letter}\[0-9\]\$"
    } elseif {[regexp {__n?and[0-9]_[0-9]+$} $master] && [regexp {^[A-Z]$} $pin]} {
        set pattern {^[A-Z]$}
    } else {
        return {}
    }
    set partners {}
    foreach other [[$iterm getInst] getITerms] {
        set name [[$other getMTerm] getName]
        if {$name eq $pin || ![$other isInputSignal] || ![regexp $pattern $name] || [$other getNet] eq "NULL"} continue
        lappend partners [$other getNet]
    }
    return $partners
}

# Keys of the nets that share an AND term with a source in a register's next-state logic
proc eco_terms_with {register source depth} {
    set found {}
    set next [[[eco_register $register] findITerm D] getNet]
    set wanted [eco_key $source]
    foreach gate [eco_cone $next $depth] {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[eco_key [$iterm getNet]] ne $wanted} continue
            foreach partner [eco_and_partners $iterm] { lappend found [eco_key $partner] }
        }
    }
    return [lsort -unique $found]
}

# Key that most bits' candidates name
# Synthesis may fold a select into a wider term in one bit or two, so the key that the most bits name is taken,
# if at least three name it and no other key ties with it.
proc eco_agreed {what candidates} {
    set count {}
    foreach list $candidates {
        foreach key [lsort -unique $list] { dict incr count $key }
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $count]
    lassign $ranked best votes next next_votes
    if {$best eq "" || $votes < 3 || ($next ne "" && $next_votes == $votes)} {
        error "eco: $what not found, candidates [lrange $ranked 0 5]"
    }
    lassign $best name inverted
    puts "eco: $what is [expr {$inverted ? "the inverse of " : ""}]net $name, named by $votes of [llength $candidates] bits"
    return $best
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
    incr ::moved_pins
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
set by_change {}
foreach change $::env(ECO_CHANGES) {
    set before [list [dict keys $used] [dict keys $touched] [dict keys $rewired] $moved_pins]
    source flow/eco_change_$change.tcl
    lassign $before used_before touched_before rewired_before pins_before
    set spares [lmap name [dict keys $used] { if {$name in $used_before} continue; set name }]
    set nets [lmap name [dict keys $touched] { if {$name in $touched_before} continue; set name }]
    set cells [lmap name [dict keys $rewired] { if {$name in $rewired_before} continue; set name }]
    dict set by_change $change [list $spares $cells $nets [expr {$moved_pins - $pins_before}]]
    puts "eco: change $change uses [llength $spares] spares and [llength $cells] kept cells,\
        moves [expr {$moved_pins - $pins_before}] pins on [llength $nets] nets"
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
# A metal-only change may add no cell, so antennas must be cured in metal.
detailed_route -output_drc $build/final.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
    {*}$::env(ECO_ROUTE_OPTIONS)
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
foreach {change record} $by_change {
    lassign $record spares cells nets pins
    puts $report "change $change spares [llength $spares] taps [llength $cells] pins_moved $pins nets [llength $nets]"
    foreach name $spares { puts $report "change $change spare $name [[[$block findInst $name] getMaster] getName]" }
    foreach name $cells { puts $report "change $change tap $name [[[$block findInst $name] getMaster] getName]" }
    foreach name $nets { puts $report "change $change net $name" }
}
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
if {$violations} { error "eco: $violations router violations, in $build/final.drc.rpt" }

save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
puts "wrote $build/final.v"
