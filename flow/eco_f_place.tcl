# Stepping F: new cells on stepping E's routed block

source flow/setup.tcl
set ::clock_tree_built 1
set base $::env(ECO_BASE)
read_db $base/final.odb
set_wire_values
read_constraints
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: base $base/final.odb"

# Note the start
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
set new_insts {}
set touched {}

# Start cells that changed since the start
# Fill aside, every start cell must keep its cell, place and orientation.
proc start_changes {step} {
    set moved {}
    set lost 0
    foreach {name record} $::start_insts {
        if {[lindex $record 0] in $::fill_cells} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { incr lost; continue }
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {$now ne $record} { lappend moved "$name $record -> $now" }
    }
    puts "eco: after $step, start cells lost $lost, moved or resized [llength $moved] [lrange $moved 0 2]"
    return [expr {$lost + [llength $moved]}]
}
# Instances and nets by name, which must exist
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc find_pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin has no net" }
    return [$iterm getNet]
}

# Register of stepping E by its RTL name
# Instance names carry the RTL name with escaped brackets and a suffix from synthesis after a "$".
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict lappend registers $name [$inst getName]
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name" }
    set names [dict get $::registers $name]
    if {[llength $names] != 1} { error "eco: [llength $names] registers named $name" }
    return [lindex $names 0]
}

# Net behind a port's own buffer
# New loads of an input port go behind its buffer, so that the port keeps one load.
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "eco: no buffer on port $port"
}

# Database name of an RTL name, with its brackets escaped as stepping E's names have them
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Connect a pin, noting both nets as changed
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# New net, or the one of that name already made
proc new_net {name} {
    set name [escaped $name]
    set net [$::block findNet $name]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
    return $net
}

# New instance
# Flops become their scan twins at once, and clock gates take the size of stepping E's gates.
proc new_inst {master name} {
    set name [escaped $name]
    if {[dict exists $::scan_twins $master]} { set master [dict get $::scan_twins $master] }
    if {[string match *__sdlclkp_* $master]} { set master sky130_fd_sc_hd__sdlclkp_4 }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    if {[$::block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::new_insts $inst
    return $inst
}

# Gate netlist of one new unit
# A netlist of the unit's synthesis is read as its ports, cells and connections. Each connection names a port
# bit, which the caller maps to a net, or an inner net, which is made under the instance's prefix.
proc read_unit {file} {
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set ports {}
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim [string map {\n " "} $statement]]
        if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)$} $statement -> - - high low port]} {
            if {$high eq ""} {
                lappend ports $port
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { lappend ports $port\[$bit\] }
            }
            continue
        }
        if {![regexp {^(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)} $body] {
            dict set pins $pin [string trim [string map {\\ {}} $net]]
        }
        lappend cells [list $master [string map {\\ {}} $name] $pins]
    }
    if {![llength $cells] || ![llength $ports]} { error "eco: no cells or ports in $file" }
    return [list $ports $cells]
}

# Add one unit under a prefix
# Clock pins are left for the clock edit below and listed by their clock.
set clock_pins {}
proc add_unit {file prefix ports} {
    lassign [read_unit $file] unit_ports cells
    foreach cell $cells {
        lassign $cell master name pins
        set inst [new_inst $master $prefix$name]
        dict for {pin net} $pins {
            if {$net ni $unit_ports} {
                connect $inst $pin [new_net $prefix$net]
                continue
            }
            if {![dict exists $ports $net]} { error "eco: port $net of $file is not mapped" }
            set target [dict get $ports $net]
            if {[string match clock:* $target]} {
                dict lappend ::clock_pins [string range $target 6 end] [list $inst $pin]
            } else {
                connect $inst $pin $target
            }
        }
    }
    puts "eco: [llength $cells] cells of [file tail $file] under $prefix"
}

# Branch of a stepping E net for new loads
# Resets, scan and test enables and the APB ports' buffers already drive many pins, and new loads on them broke
# the slew and capacitance limits. Their new loads go on a branch behind one new buffer, which starts beside the
# net's driver and which repair may size and extend, so that the net itself gains one pin.
set branches {}
set anchored {}
proc branch {net name} {
    if {[dict exists $::branches [$net getName]]} { return [dict get $::branches [$net getName]] }
    set inst [new_inst sky130_fd_sc_hd__buf_4 $name]
    connect $inst A $net
    set out [new_net ${name}_out]
    connect $inst X $out
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set ::anchored [$inst getName] [[$iterm getInst] getLocation] }
    }
    dict set ::branches [$net getName] $out
    return $out
}
proc port_branch {port} {
    return [branch [port_net $port] u_config_regs.eco_${port}_branch]
}

# Nets of stepping E that the new logic reads
set core_reset [branch [find_pin_net [register u_input_stage.event_framing] RESET_B] u_input_stage.eco_reset_branch]
set apb_reset [branch [find_pin_net [register u_config_regs.apb_pslverr] RESET_B] u_config_regs.eco_reset_branch]
set core_test_enable [branch [find_pin_net u_input_stage.u_cell_gate.u_cell SCE] u_input_stage.eco_test_enable_branch]
set apb_test_enable [branch [find_pin_net u_config_regs.error_counter\\\[0\\\].u_gate.u_cell SCE] u_config_regs.eco_test_enable_branch]
set framing_term [find_pin_net [register u_input_stage.event_framing] D]
set core_scan_enable [branch [find_pin_net [register u_input_stage.event_framing] SCE] u_input_stage.eco_scan_enable_branch]
set apb_scan_enable [branch [find_pin_net [register u_config_regs.apb_pslverr] SCE] u_config_regs.eco_scan_enable_branch]

# Framing events in the input stage
# The existing framing term splits by the head cell's symbol start, which a discarded cell lacks and a short
# symbol's cell has.
set head_sym_start [new_net u_input_stage.head_sym_start]
set inst [new_inst sky130_fd_sc_hd__mux2_1 u_input_stage.eco_head_sym_start]
connect $inst A0 [find_pin_net [register u_input_stage.entry_0\[12\]] Q]
connect $inst A1 [find_pin_net [register u_input_stage.entry_1\[12\]] Q]
connect $inst S [find_pin_net [register u_input_stage.read_pointer] Q]
connect $inst X $head_sym_start
foreach {event gate gate_master term_pin sym_pin} {
    short_symbol eco_short_symbol_term sky130_fd_sc_hd__and2_1 A B
    discard eco_discard_term sky130_fd_sc_hd__and2b_1 B A_N
} {
    set inst [new_inst $gate_master u_input_stage.$gate]
    connect $inst $term_pin $framing_term
    connect $inst $sym_pin $head_sym_start
    connect $inst X [new_net u_input_stage.${gate}_out]
    set flop [new_inst sky130_fd_sc_hd__dfrtp_1 u_input_stage.event_$event\$_DFF_PP0_]
    connect $flop D [new_net u_input_stage.${gate}_out]
    connect $flop RESET_B $core_reset
    connect $flop Q [new_net u_input_stage.event_$event]
    dict lappend clock_pins clk [list $flop CLK]
}

# Pending counts beside the input stage
foreach {kind event} {short_symbols short_symbol discarded_cells discard} {
    set ports [dict create clk clock:clk rst_n $core_reset test_enable $core_test_enable scan_enable $core_scan_enable \
        event_in [new_net u_input_stage.event_$event] ack [new_net ${kind}_ack] request [new_net ${kind}_request]]
    for {set bit 0} {$bit < 5} {incr bit} { dict set ports held\[$bit\] [new_net ${kind}_held\[$bit\]] }
    add_unit $::env(ECO_UNITS)/framing_pending.v u_${kind}_pending. $ports
}

# Counter registers beside the APB registers
set ports [dict create pclk clock:pclk rst_apb_n $apb_reset test_enable $apb_test_enable \
    apb_psel [port_branch apb_psel] apb_penable [port_branch apb_penable] \
    apb_pready [find_pin_net [register u_config_regs.apb_pready] Q] \
    write_allowed [find_pin_net [register u_config_regs.write_allowed] Q] \
    listed [new_net u_config_regs.framing_listed]]
for {set bit 0} {$bit < 12} {incr bit} {
    if {$bit >= 2} { dict set ports apb_paddr\[$bit\] [port_branch apb_paddr\[$bit\]] }
}
foreach kind {short_symbols discarded_cells} {
    dict set ports ${kind}_request [new_net ${kind}_request]
    dict set ports ${kind}_ack [new_net ${kind}_ack]
    for {set bit 0} {$bit < 5} {incr bit} { dict set ports ${kind}_held\[$bit\] [new_net ${kind}_held\[$bit\]] }
}
for {set bit 0} {$bit < 16} {incr bit} { dict set ports read_value\[$bit\] [new_net u_config_regs.framing_read_value\[$bit\]] }
add_unit $::env(ECO_UNITS)/framing_registers.v u_config_regs.u_framing_registers. $ports

# Response terms of the APB registers
# Each changed register keeps its next-state logic, and one new gate on its data pin adds the counters' term:
# the read data ORs in the counters' value, the slave error is cleared and the write allowed at their addresses.
# Each term holds only in the setup phase, as the registers load only then.
set pwrite [port_branch apb_pwrite]
set listed [new_net u_config_regs.framing_listed]
set inst [new_inst sky130_fd_sc_hd__nand2_1 u_config_regs.eco_access_open]
connect $inst A [port_branch apb_penable]
connect $inst B [find_pin_net [register u_config_regs.apb_pready] Q]
connect $inst Y [new_net u_config_regs.eco_access_open_out]
set inst [new_inst sky130_fd_sc_hd__and2_2 u_config_regs.eco_capture]
connect $inst A [port_branch apb_psel]
connect $inst B [new_net u_config_regs.eco_access_open_out]
connect $inst X [set capture [new_net u_config_regs.eco_capture_out]]
set inst [new_inst sky130_fd_sc_hd__and2b_2 u_config_regs.eco_read_enable]
connect $inst A_N $pwrite
connect $inst B $capture
connect $inst X [set read_enable [new_net u_config_regs.eco_read_enable_out]]

# Move a register's data pin behind a new gate, whose pin old_pin takes the old next state
proc insert_on_data {register gate old_pin} {
    set flop [find_inst [register $register]]
    set old [[$flop findITerm D] getNet]
    set next [new_net [$gate getName]_out]
    connect $flop D $next
    connect $gate $old_pin $old
    connect $gate X $next
}
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [new_inst sky130_fd_sc_hd__a21o_1 u_config_regs.eco_read_data_$bit]
    connect $inst A1 $read_enable
    connect $inst A2 [new_net u_config_regs.framing_read_value\[$bit\]]
    insert_on_data u_config_regs.apb_prdata\[$bit\] $inst B1
}
set inst [new_inst sky130_fd_sc_hd__nand2_1 u_config_regs.eco_error_clear]
connect $inst A $capture
connect $inst B $listed
connect $inst Y [new_net u_config_regs.eco_error_clear_out]
set inst [new_inst sky130_fd_sc_hd__and2_1 u_config_regs.eco_error]
connect $inst B [new_net u_config_regs.eco_error_clear_out]
insert_on_data u_config_regs.apb_pslverr $inst A
set inst [new_inst sky130_fd_sc_hd__a31o_1 u_config_regs.eco_write]
connect $inst A1 $capture
connect $inst A2 $pwrite
connect $inst A3 $listed
insert_on_data u_config_regs.write_allowed $inst B1
puts "eco: [llength $new_insts] new cells"

# Scan pins of the new flops
# Each flop's scan enable joins the scan enable net of the register beside whose logic it sits. The scan data
# pins are joined when the chains are stitched below.
set new_flops {}
foreach inst $new_insts {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend new_flops $inst
    set apb [string match u_config_regs.* [$inst getName]]
    connect $inst SCE [expr {$apb ? $apb_scan_enable : $core_scan_enable}]
}

# Supplies of the new cells
global_connect

# Clock pins of the new gates
# The new core gates take a clock buffer of their own on the trunk net that feeds the input stage's leaf gates,
# as stepping E's leaf gate buffers hang on it. Hung on one of those buffers' nets instead, the four gates had
# delayed the input stage's entry registers to 3.42 ns at the slow corner, and hung on the trunk directly they put
# their registers 0.15 ns ahead of the earliest sink. The new APB gates hang on the error counters' gate net and
# stay beside the error counters' gates, so that the net gains no long wire: placed in the counters' box, they had
# delayed the error counters by 0.08 ns, and behind a clock buffer of their own on the net before, by 0.07 ns.
# The core gates' clock buffer starts beside the driver of the net that it hangs on.
set core_gate_trunk [find_pin_net u_input_stage.u_cell_gate.u_cell CLK]
set inst [new_inst sky130_fd_sc_hd__clkbuf_8 u_input_stage.eco_gate_clock_buffer]
connect $inst A $core_gate_trunk
set core_gate_clock [new_net u_input_stage.eco_gate_clock_buffer_out]
connect $inst X $core_gate_clock
foreach iterm [$core_gate_trunk getITerms] {
    if {[$iterm isOutputSignal]} { dict set anchored [$inst getName] [[$iterm getInst] getLocation] }
}
set gate_nets [dict create clk $core_gate_clock pclk [find_pin_net u_config_regs.error_counter\\\[0\\\].u_gate.u_cell CLK]]
set error_gate_place [[find_inst u_config_regs.error_counter\\\[0\\\].u_gate.u_cell] getLocation]
dict for {clock pins} $clock_pins {
    set left {}
    foreach entry $pins {
        lassign $entry inst pin
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            connect $inst $pin [dict get $gate_nets $clock]
            if {$clock eq "pclk"} { dict set anchored [$inst getName] $error_gate_place }
        } else {
            lappend left $entry
        }
    }
    dict set clock_pins $clock $left
}

# Start places
# A new cell starts at the centre of the stepping E cells that it shares small nets with, and a cell that shares
# none starts at the centre of its placed neighbours. Nets of more than 24 pins, and the crossing nets between
# the two halves, leave the pull to the logic beside each cell.
proc pull_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 24} continue
        if {[regexp {^(short_symbols|discarded_cells)_(request|ack|held)} [$net getName]]} continue
        lappend nets $net
    }
    return $nets
}
set placed_at $anchored
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $anchored [$inst getName]]} continue
        set x 0
        set y 0
        set count 0
        foreach net [pull_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst} continue
                set name [$other getName]
                if {[dict exists $placed_at $name]} {
                    lassign [dict get $placed_at $name] ox oy
                } elseif {[dict exists $start_insts $name]} {
                    lassign [$other getLocation] ox oy
                } else {
                    continue
                }
                set x [expr {$x + $ox}]
                set y [expr {$y + $oy}]
                incr count
            }
        }
        if {$count} { dict set placed_at [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed_at [$inst getName]]} { error "eco: no start place for [$inst getName]" }
    lassign [dict get $placed_at [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Signal wiring on the layers of the cells' pins
# Stepping E's router ran li1 and met1 wires over fill. A new cell under such a wire would have its pins shut in by
# wiring that the ECO holds, so those sites are kept out of the placement. Shapes are binned by row and by 10 um.
set pin_layers {li1 met1}
set bin_width 10000
set wiring {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
proc bin_shape {net box} {
    set row_height [[lindex [$::block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
        for {set bin [expr {[$box xMin] / $::bin_width}]} {$bin <= [$box xMax] / $::bin_width} {incr bin} {
            dict lappend ::wiring "$row $bin" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} continue
            if {[[$via getBottomLayer] getName] ni $pin_layers} continue
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] ni $pin_layers} continue
                lassign [$shape getViaXY] x y
                bin_shape $net [odb::Rect [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } elseif {[[$shape getTechLayer] getName] in $pin_layers} {
            bin_shape $net [$shape getBox]
        }
    }
}
puts "eco: [dict size $wiring] bins of li1 and met1 signal wiring"

# Nets whose li1 or met1 wiring overlaps a box
proc wiring_in {box} {
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set nets {}
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= ([$box yMax] - 1) / $row_height} {incr row} {
        for {set bin [expr {[$box xMin] / $::bin_width}]} {$bin <= [$box xMax] / $::bin_width} {incr bin} {
            if {![dict exists $::wiring "$row $bin"]} continue
            foreach entry [dict get $::wiring "$row $bin"] {
                lassign $entry x1 y1 x2 y2 name
                if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} { dict set nets $name 1 }
            }
        }
    }
    return [dict keys $nets]
}

# Take out the fill that no such wire crosses, keeping a note of it
set fill {}
set kept_fill 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_cells} continue
    if {[llength [wiring_in [$inst getBBox]]]} { incr kept_fill; continue }
    lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $fill] fill cells taken out, $kept_fill kept under li1 or met1 wiring"

# Legalize the new cells alone
# Every cell of stepping E is locked, so that only new cells take free sites.
proc legalize_new_cells {{spread 0}} {
    set status {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_insts [$inst getName]]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    if {$spread} {
        set held [dict keys $::anchored]
        foreach name $held { [$::block findInst $name] setPlacementStatus FIRM }
        global_placement -incremental -skip_io
        foreach name $held { [$::block findInst $name] setPlacementStatus PLACED }
    }
    pad_cells
    detailed_placement
    dict for {name value} $status { [$::block findInst $name] setPlacementStatus $value }
}

# Leaf nets of a clock's ungated registers with their drivers' places and their latest sinks
# The leaves are the builder's, or the single level of leaf buffers that stepping E's free trees take.
# A leaf that also drives a delay cell or buffer counts as latest, since its arrival reaches registers behind them.
proc leaf_nets {clock} {
    set leaves {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![string match clknet_leaf_*_${clock}_free_registers* $name] && ![string match ${clock}_free_registers*_leaf* $name]} continue
        set latest 0
        set place ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set place [[$iterm getInst] getLocation]
                continue
            }
            if {[[$iterm getInst] findITerm CLK] eq "NULL"} { set latest Inf; continue }
            set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {[dict exists $::clock_pin_arrivals $name]} { set latest [expr {max($latest, [dict get $::clock_pin_arrivals $name])}] }
        }
        lappend leaves [list $net $place $latest]
    }
    if {![llength $leaves]} { error "eco: no leaf nets of $clock" }
    return $leaves
}


# Keep each half of the new logic in a box of its own
# The pending counts go beside the input stage and the counter registers under the APB registers, while the few
# gates on stepping E's registers stay free beside them. Each box is the smallest square, from 80 um up, whose free
# sites hold twice its cells, at the free place nearest the centre of their start places. Unbounded, incremental
# placement had spread one counter's registers over 400 um, and a box around the centre itself had to grow to
# 300 um in the crowded APB registers, which put the counters' clock 0.3 ns past the window.
set bin 10000
set free_bins {}
foreach entry $fill {
    lassign $entry name master location
    lassign $location x y
    dict incr free_bins "[expr {$x / $bin}] [expr {$y / $bin}]" [[$db findMaster $master] getArea]
}
proc free_area {column row side} {
    set area 0
    for {set i 0} {$i < $side} {incr i} {
        for {set j 0} {$j < $side} {incr j} {
            set key "[expr {$column + $i}] [expr {$row + $j}]"
            if {[dict exists $::free_bins $key]} { set area [expr {$area + [dict get $::free_bins $key]}] }
        }
    }
    return $area
}
set boxes {}
foreach half {core apb} {
    set insts [lmap inst $new_insts {
        set name [$inst getName]
        if {$half eq "apb" && ![string match u_config_regs.u_framing_registers.* $name]} continue
        if {$half eq "core" && ![regexp {^u_(short_symbols|discarded_cells)_pending\.} $name]} continue
        set inst
    }]
    set x 0
    set y 0
    set area 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        set area [expr {$area + [[$inst getMaster] getArea]}]
    }
    set column [expr {$x / [llength $insts] / $bin}]
    set row [expr {$y / [llength $insts] / $bin}]
    set found ""
    for {set side 8} {$found eq ""} {incr side 2} {
        for {set reach 0} {$reach <= 20 && $found eq ""} {incr reach} {
            for {set i -$reach} {$i <= $reach && $found eq ""} {incr i} {
                for {set j -$reach} {$j <= $reach} {incr j} {
                    if {max(abs($i), abs($j)) != $reach} continue
                    set left [expr {$column + $i - $side / 2}]
                    set bottom [expr {$row + $j - $side / 2}]
                    if {[free_area $left $bottom $side] >= 2 * $area} { set found [list $left $bottom $side]; break }
                }
            }
        }
    }
    lassign $found left bottom side
    set box [list [expr {$left * $bin}] [expr {$bottom * $bin}] [expr {($left + $side) * $bin}] [expr {($bottom + $side) * $bin}]]
    set region [odb::dbRegion_create $block eco_$half]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region eco_$half]
    foreach inst $insts { $group addInst $inst }
    lappend boxes $region $group
    puts [format "eco: %s half of %d cells in a box of %d um at (%.0f, %.0f), the centre of its start places at (%.0f, %.0f)" \
        $half [llength $insts] [expr {$side * $bin / 1000}] [expr {[lindex $box 0] / 1000.0}] [expr {[lindex $box 1] / 1000.0}] \
        [expr {$column * $bin / 1000.0}] [expr {$row * $bin / 1000.0}]]
}

# Place the new cells among the locked ones
# The branch buffers, the core gates' clock buffer and the APB gates keep their start places beside their drivers
# until the legalization.
legalize_new_cells 1
foreach {region group} $boxes {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
start_changes "the first legalization"

# Hang the ungated new flops on leaf nets
# Every new flop outside a new gate hangs ungated on the nearest leaf net of its clock, where stepping E's ungated
# registers hang, and moves beside that leaf's buffer. Each leaf takes one synchronizer or one single flop, and the
# latest leaf and any leaf that also drives a delay cell take none: six new flops on one leaf had delayed the
# register behind its delay cell by 0.06 ns. Left beside their logic, 220 um from their leaf, the synchronizers
# arrived 0.08 ns after the latest start sink once routed, and a new leaf buffer of their own 0.2 ns after it.
estimate_parasitics -placement
set clock_pin_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    dict set clock_pin_arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
}
dict for {clock pins} $clock_pins {
    set leaves [leaf_nets $clock]
    set late [tcl::mathfunc::max {*}[lmap leaf $leaves { if {[lindex $leaf 2] eq "Inf"} continue; lindex $leaf 2 }]]
    set groups {}
    foreach entry $pins {
        lassign $entry inst pin
        regsub {\.(meta|data_out)\$.*$} [$inst getName] {} key
        dict lappend groups $key $inst
    }
    set taken {}

    dict for {key insts} $groups {
        lassign [[lindex $insts 0] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf net location latest
            if {$latest eq "Inf" || $latest >= $late || [dict exists $taken [$net getName]]} continue
            lassign $location lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
        }
        if {$best eq ""} { error "eco: no free leaf net of $clock for $key" }
        lassign $best net location latest
        dict set taken [$net getName] 1
        foreach inst $insts {
            connect $inst CLK $net
            $inst setLocation {*}$location
        }
        puts [format "eco: %s on %s, %.0f um from its logic, the leaf's sinks at up to %.3f ns of %.3f ns" $key [$net getName] \
            [expr {$best_distance / 1000.0}] $latest $late]
    }
}


# Repair slew, load and setup on the new nets alone
# Stepping E's cells and nets are held as they are, so repair may buffer and size only what is new.
# The resizer shifts neighbours by a site to make room for a larger cell, so start cells are locked as well.
set status {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} continue
    $inst setDoNotTouch 1
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design
# The new units were synthesized alone with small cells, which the spread of their placement slows; setup repair
# sizes and buffers them, and leaves out its last steps, which would change the clock tree, and its cell moves.
repair_timing -setup -skip_last_gasp -skip_cell_moves
start_changes "repair"
dict for {name value} $status { [$block findInst $name] setPlacementStatus $value }
set new_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} continue
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
set new_flops [lmap inst $new_insts { if {[$inst findITerm SCD] eq "NULL"} continue; set inst }]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
legalize_new_cells
puts "eco: [llength $new_insts] new cells after repair"

# Put the fill back where no new cell stands
# A fill cell that a new cell overlaps stays out, and the gaps that it leaves are filled after routing.
set rows {}
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
foreach entry $fill {
    lassign $entry name master location orient
    lassign $location x y
    set cell [$db findMaster $master]
    set x_end [expr {$x + [$cell getWidth]}]
    set overlapped 0
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span left right
            if {$left < $x_end && $right > $x} { set overlapped 1; break }
        }
    }
    if {$overlapped} { lappend removed $name; continue }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
puts "eco: [llength $removed] fill cells make room for new cells"

# Route again any net whose li1 or met1 wiring a new cell stands under
set crossing_nets {}
foreach inst $new_insts {
    foreach name [wiring_in [$inst getBBox]] { dict set crossing_nets $name 1 }
}
foreach name [dict keys $crossing_nets] { dict set touched $name 1 }
puts "eco: [dict size $crossing_nets] nets of stepping E cross new cells on li1 or met1"

# Clock of a register, traced from its clock pin through gates and buffers to the port
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "eco: no clock port behind [$inst getName]"
}

# Trace the chains from their scan inputs
# Each chain is followed from its scan_in port, through buffers, inverters and delay cells, from each flop's output to the
# scan data pin of the next, to its scan_out port. Chains of one clock must stay within 10% of each other's length.
# A flop whose output is also a functional port, such as apb_pready, passes the chain on through its SCD load,
# so only a scan_out port ends a chain.
proc next_on_chain {net} {
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
            if {[$inst findITerm CLK] ne "NULL" || [[$iterm getMTerm] getName] ne "A"} continue
            foreach output {X Y} {
                if {[$inst findITerm $output] ne "NULL" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__mux2_1"} {
                    lappend front [[$inst findITerm $output] getNet]
                }
            }
        }
    }
    return {}
}

# Flops of each chain, in order
proc trace_chains {} {
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set names {}
        while {1} {
            lassign [next_on_chain $net] kind target
            if {$kind eq "port"} break
            if {$kind ne "flop"} {
                set loads [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
                error "eco: chain $chain breaks after [llength $names] flops, at [lindex $names end] whose net [$net getName] reaches $loads"
            }
            if {[llength $names] > 5000} { error "eco: chain $chain does not end" }
            lappend names [$target getName]
            set net [[$target findITerm Q] getNet]
        }
        if {$target ne "scan_out\[$chain\]"} { error "eco: chain $chain ends at $target" }
        lappend chains $names
    }
    return $chains
}

# Stitch the new flops into their own clock's chains
# Each group of new flops forms one string, walked from flop to nearest flop, with each synchronizer's first
# stage followed by its second. The string goes between two neighbouring flops of a chain of the same clock
# where it lengthens the chain's wire least, each string into a chain of its own, so that the two APB strings
# split between the two pclk chains.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc string_of {flops} {
    set left [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $flops]
    set current [lindex [lmap flop $left { if {[string match *.data_out\$* [$flop getName]]} continue; set flop }] 0]
    set order {}
    while {1} {
        lappend order $current
        set left [lsearch -all -inline -not -exact $left $current]
        if {![llength $left]} break
        set next ""
        if {[string match *.meta\$* [$current getName]]} {
            regsub {\.meta\$.*$} [$current getName] {.data_out} stem
            foreach flop $left { if {[string match $stem\$* [$flop getName]]} { set next $flop } }
            if {$next eq ""} { error "eco: no second stage after [$current getName]" }
        } else {
            foreach flop $left {
                if {[string match *.data_out\$* [$flop getName]]} continue
                if {$next eq "" || [distance $current $flop] < [distance $current $next]} { set next $flop }
            }
        }
        set current $next
    }
    return $order
}
set groups {}
foreach flop $new_flops {
    set name [$flop getName]
    if {[string match u_config_regs.u_framing_registers.u_short_symbols.* $name]} {
        dict lappend groups apb_short_symbols $flop
    } elseif {[string match u_config_regs.* $name]} {
        dict lappend groups apb_discarded_cells $flop
    } else {
        dict lappend groups core $flop
    }
}
set chain_of {}
set chain 0
foreach names [trace_chains] {
    foreach name $names { dict set chain_of $name $chain }
    incr chain
}
set chain_report [open $build/eco_chains.rpt w]
set used_gaps {}
set used_chains {}
dict for {group flops} $groups {
    set order [string_of $flops]
    set clock [clock_root [lindex $order 0]]
    set first [lindex $order 0]
    set last [lindex $order end]
    set best ""
    foreach inst [$block getInsts] {
        if {![dict exists $start_insts [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
        set scan_data [[$inst findITerm SCD] getNet]
        if {$scan_data eq "NULL"} continue
        set previous ""
        foreach iterm [$scan_data getITerms] {
            if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
        }
        if {$previous eq "" || [$previous findITerm SCD] eq "NULL" || $previous in $used_gaps} continue
        if {[string match spare_* [$previous getName]] || [string match spare_* [$inst getName]]} continue
        if {[dict get $chain_of [$inst getName]] in $used_chains} continue
        if {[string match *.meta\$* [$previous getName]]} continue
        set cost [expr {[distance $previous $first] + [distance $last $inst] - [distance $previous $inst]}]
        if {$best ne "" && $cost >= $best_cost} continue
        if {[clock_root $previous] ne $clock || [clock_root $inst] ne $clock} continue
        set best [list $previous $inst]
        set best_cost $cost
    }
    if {$best eq ""} { error "eco: no chain gap for $group" }
    lassign $best previous next
    lappend used_gaps $previous
    lappend used_chains [dict get $chain_of [$next getName]]
    set net [[$previous findITerm Q] getNet]
    foreach flop $order {
        connect $flop SCD $net
        set net [[$flop findITerm Q] getNet]
    }
    connect $next SCD $net
    puts $chain_report "string $group clock $clock flops [llength $order] after [$previous getName] before [$next getName]"
    foreach flop $order { puts $chain_report "  [$flop getName]" }
    puts "eco: string $group of [llength $order] flops on $clock between [$previous getName] and [$next getName]"
}
close $chain_report

set chain_lengths {}
set chain_report [open $build/scan_chains.rpt w]
set chain 0
foreach names [trace_chains] {
    set clock [clock_root [$block findInst [lindex $names 0]]]
    dict lappend chain_lengths $clock [llength $names]
    puts $chain_report "chain $chain clock $clock length [llength $names] first [lindex $names 0] last [lindex $names end]"
    puts "eco: chain $chain on $clock, [llength $names] flops"
    incr chain
}
close $chain_report
dict for {clock lengths} $chain_lengths {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "eco: %s chains from %d to %d flops, %.1f%% apart" $clock $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
    if {$longest > 1.1 * $shortest} { error "eco: $clock chains from $shortest to $longest flops, over 10% apart" }
}

# Check every new sink against the tree at the slow corner
# A new sink must arrive no earlier than the latest start sink less the skew limit, and no later than the insertion
# limit or the earliest start sink plus the skew limit.
estimate_parasitics -placement
set sink_report [open $build/eco_sinks.rpt w]
set sink_failures 0
set new_names {}
foreach inst $new_insts { dict set new_names [string map {\\ {}} [$inst getName]] 1 }
foreach clock {clk pclk} {
    set latest 0
    set earliest ""
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match *dlclkp* $cell]} continue
        if {[string match sky130_sram_* $cell] && [get_property $pin name] ne "clk0"} continue
        set name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
        set arrival [get_property $pin arrival_max_rise]
        dict set arrivals $name $arrival
        if {[dict exists $new_names $name]} continue
        if {$arrival > $latest} { set latest $arrival; set latest_name $name }
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set earliest_name $name }
    }
    foreach inst $new_flops {
        if {[clock_root $inst] ne $clock} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $arrivals $name]} { error "eco: no clock arrival at [$inst getName]" }
        set arrival [dict get $arrivals $name]
        set ok [expr {$arrival >= $latest - $::env(ECO_SKEW_NS) && $arrival <= $::env(ECO_INSERTION_NS)
            && $arrival <= $earliest + $::env(ECO_SKEW_NS)}]
        if {!$ok} { incr sink_failures }
        puts $sink_report [format "%s %s %.3f latest %.3f %s" $clock [$inst getName] $arrival $latest [expr {$ok ? "pass" : "FAIL"}]]
    }
    puts [format "eco: %s start sinks from %.3f ns at %s to %.3f ns at %s, at the slow corner by the placement's estimate" \
        $clock $earliest $earliest_name $latest $latest_name]
}
close $sink_report
puts "eco: [llength $new_flops] new sinks checked, $sink_failures outside the window"
if {$sink_failures} {
    write_db $build/4_place.failed.odb
    error "eco: $sink_failures new sinks outside the window, in $build/eco_sinks.rpt; the database is in 4_place.failed.odb"
}

# Forget the changed nets that setup repair took out with the cells that it rebuilt
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} continue
    dict unset touched $name
    puts "eco: changed net $name taken out by setup repair"
}

# Drop the wires of the changed nets
set changed [open $build/eco_nets.txt w]
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr rerouted }
    puts $changed $name
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr rerouted }
        puts $changed [$net getName]
    }
}
close $changed
puts "eco: [dict size $touched] changed nets, $rerouted of them with stepping E's wires"

# List the start cells that drive a changed net
# Their power may rise with the new pins that they drive, which the idle power comparison with stepping E counts
# as the change's own.
set drivers [open $build/eco_drivers.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $start_insts [$inst getName]]} { puts $drivers [string map {\\ {}} [$inst getName]] }
    }
}
close $drivers

# Unlock for later steps
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Hold stepping E's cells to their start
if {[start_changes "the whole edit"]} { error "eco: start cells changed" }

set report [open $build/eco_place.rpt w]
puts $report "cells_new [llength $new_insts]"
puts $report "fill_removed [llength $removed]"
foreach name $removed { puts $report "fill $name" }
puts $report "nets_changed [dict size $touched]"
close $report
write_summary 4_place
save_stage 4_place
