# Clock trees of ofdm_ilv

source flow/setup.tcl
load_stage 4_place
read_constraints
set_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Tree settings
# Only large inverters and buffers are offered, because the small ones stretch the core tree to 14 levels and
# 3.6 ns of insertion at the slow corner. The slew aim keeps register clock pins inside sign-off's limit, and the
# skew bound keeps the builder from spending skew on timing.
set tree_cells {
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16
}
set tree_options [list -max_skew 0.3 -buf_list $tree_cells -sink_clustering_size 40 -sink_clustering_max_diameter 120 \
    -max_slew 0.15]
# Wide clusters span up to 400 um, for the trees that FLOW_WIDE_LEAVES and FLOW_WIDE_TAPS name
set wide_options [list -max_skew 0.3 -buf_list $tree_cells -sink_clustering_size 40 -sink_clustering_max_diameter 400 \
    -max_slew 0.15]
# The free trees carry about a hundred registers each in a few groups and toggle at every edge, so they take medium
# cells and wider clusters. With the core tree's settings they took 40 large cells for 85 registers.
set free_cells {
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}
set free_options [list -max_skew 0.3 -buf_list $free_cells -tree_buf sky130_fd_sc_hd__clkbuf_8 \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 -sink_clustering_size 40 -sink_clustering_max_diameter 300 \
    -max_slew 0.15]
set root_cell sky130_fd_sc_hd__clkbuf_16
set max_leaf_slew 0.14
set gate_cell sky130_fd_sc_hd__sdlclkp_4

# Delay cells for the trunk, slowest first
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_2
}

# A gate on the free clock with more registers than this takes a tap of its own
set deep_gate_sinks 100

# Driver and loads of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return "NULL"
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}
proc is_gate {inst} { string match *dlclkp* [[$inst getMaster] getName] }

# Insert a buffer and return its database instance
proc add_buffer {args} {
    set inst [insert_buffer {*}$args]
    return [[ord::get_db_block] findInst [$inst getName]]
}

# Place a trunk cell and keep it
proc place_trunk_cell {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set_dont_touch $inst
}

# Centre of the register and SRAM clock pins behind a gate's output, through nested gates
proc sink_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                lappend nets [[$inst findITerm GCLK] getNet]
                continue
            }
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} { error "cts: no sinks behind [$net getName]" }
    return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

# Find the roots
# clk's root stands at mid-height in the scheduler channel, between the inner edges of the two bank columns, where
# the data spine crosses it. pclk's stands at the centre of its own registers under its pin.
set core [$block getCoreArea]
set middle_y [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
set middle_x [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2}]
set left_edge 0.0
set right_edge 1e9
foreach inst [$block getInsts] {
    if {![string match *u_bank_* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {$x1 < $middle_x} { set left_edge [expr {max($left_edge, $x1)}] } else { set right_edge [expr {min($right_edge, $x0)}] }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [net_loads [$block findNet pclk]] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set roots [dict create \
    clk [list [expr {($left_edge + $right_edge) / 2}] $middle_y] \
    pclk [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]]

# Build each trunk
# The port net ends at the root buffer. The root drives its taps, which stand beside it: the unit gates, the free
# clock's deep gates, and two buffers, one for the free clock's other gates and one for its registers. Each tap's
# tree is built alone, so that no tree is padded to match another, and the trunk then delays the early taps.
set leaf_nets {}
set port_nets {}
set taps {}
set root_of {}
foreach clock {clk pclk} {
    lassign [dict get $roots $clock] x y
    set root [add_buffer -net $clock -buffer_cell $root_cell -location [list $x $y] -buffer_name ${clock}_root \
        -net_name ${clock}_root]
    set root_net [[$root findITerm X] getNet]
    place_trunk_cell $root $x $y
    dict set root_of $clock [$root getName]
    lappend port_nets [$block findNet $clock]

    # Sort the root's loads
    set gates {}
    set free_gates {}
    set free_registers {}
    foreach iterm [net_loads $root_net] {
        set inst [$iterm getInst]
        if {![is_gate $inst]} {
            lappend free_registers [$iterm getName]
        } elseif {[string match *unit_gate* [$inst getName]] || \
                  [llength [net_loads [[$inst findITerm GCLK] getNet]]] > $deep_gate_sinks} {
            lappend gates $inst
        } else {
            lappend free_gates [$iterm getName]
        }
    }

    # Place the gate taps beside the root
    # With FLOW_TAP_AT_SINKS=1, a unit gate whose registers and SRAMs centre more than 300 um from the root stands at
    # that centre instead, so that its tree starts among its sinks and the trunk carries the clock there.
    set offset 12
    foreach gate $gates {
        $gate swapMaster [$db findMaster $gate_cell]
        set tap_x [expr {$x + $offset}]
        set tap_y $y
        incr offset 12
        if {[info exists ::env(FLOW_TAP_AT_SINKS)] && $::env(FLOW_TAP_AT_SINKS) eq "1"} {
            lassign [sink_centre [[$gate findITerm GCLK] getNet]] centre_x centre_y
            puts [format "cts: sinks of %s centre at %.1f %.1f" [$gate getName] $centre_x $centre_y]
            if {hypot($centre_x - $x, $centre_y - $y) > 300.0} {
                set tap_x $centre_x
                set tap_y $centre_y
                puts [format "cts: %s stands at the centre of its sinks, %.1f %.1f" [$gate getName] $tap_x $tap_y]
            }
        }
        place_trunk_cell $gate $tap_x $tap_y
        lappend taps $clock [$gate findITerm CLK] [[$gate findITerm GCLK] getNet]
    }

    # Buffer the free gates and the free registers
    foreach {kind pins} [list gates $free_gates registers $free_registers] {
        if {![llength $pins]} continue
        set buffer [add_buffer -load_pins $pins -buffer_cell $root_cell -location [list [expr {$x - $offset}] $y] \
            -buffer_name ${clock}_free_$kind -net_name ${clock}_free_$kind]
        place_trunk_cell $buffer [expr {$x - $offset}] $y
        incr offset 12
        lappend taps $clock [$buffer findITerm A] [[$buffer findITerm X] getNet]
    }
    puts [format "cts: %s root at %.1f %.1f, %d gate taps, %d free gates, %d free registers" $clock $x $y \
        [llength $gates] [llength $free_gates] [llength $free_registers]]
}
pad_cells
detailed_placement
foreach {clock pin net} $taps { [$pin getInst] setPlacementStatus FIRM }
foreach net $port_nets { foreach iterm [net_loads $net] { [$iterm getInst] setPlacementStatus FIRM } }

# Build the trees from the leaves up
# The leaf gates' trees come first, so that each tap's tree sees the delay behind its gates.
set tap_net_names [lmap {clock pin net} $taps { $net getName }]
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[$net getName] ni $tap_net_names} { lappend leaf_nets [$net getName] }
}
puts "cts: [llength $leaf_nets] leaf gate nets"
# FLOW_WIDE_LEAVES names the clocks whose leaf gates' clusters may span 400 um. A leaf gate clocks a few dozen
# registers spread along the scheduler channel, which clusters of 120 um reach through three levels, and the unit's tree
# is then padded to that depth. On pclk the wide leaves made the unit's tree larger, which runs in every bus access.
set wide_clocks [expr {[info exists ::env(FLOW_WIDE_LEAVES)] ? $::env(FLOW_WIDE_LEAVES) : ""}]
set wide_leaves {}
set narrow_leaves {}
foreach name $leaf_nets {
    set gate [[net_driver [$block findNet $name]] getInst]
    set gate_clocks [lmap clock [get_property [get_pins [$gate getName]/CLK] clocks] { get_name $clock }]
    if {[llength $gate_clocks] == 1 && [lindex $gate_clocks 0] in $wide_clocks} {
        lappend wide_leaves $name
    } else {
        lappend narrow_leaves $name
    }
}
puts "cts: [llength $wide_leaves] leaf gate nets with wide clusters"
if {[llength $narrow_leaves]} { clock_tree_synthesis -clk_nets $narrow_leaves {*}$tree_options }
if {[llength $wide_leaves]} {
    clock_tree_synthesis -clk_nets $wide_leaves {*}$wide_options
}

# Take the SRAM clock pins off the unit nets
# The builder gives macro pins a tree of their own, which clocked the SRAMs up to 0.8 ns before the registers of
# their unit. Their pins are hung on the unit's register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk0]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ni $tap_net_names} continue
    lappend macro_pins $pin $net
    $pin disconnect
}
# Take the spare flops off the unit nets
# With FLOW_SPARE_DELAY naming a clock, the spare flops on its unit gates' nets are left out of the unit trees. The
# builder padded them to the depth of the gated registers with chains of large buffers, which run at every edge of
# the unit's clock. They are hung on the built tree below and brought up to its latest sinks by delay cells.
set spare_clocks [expr {[info exists ::env(FLOW_SPARE_DELAY)] ? $::env(FLOW_SPARE_DELAY) : ""}]
set spare_pins {}
foreach {clock pin net} $taps {
    if {$clock ni $spare_clocks || [string match *_free_* [$net getName]]} continue
    foreach iterm [net_loads $net] {
        if {![string match spare_*_flop_* [[$iterm getInst] getName]]} continue
        lappend spare_pins $clock $iterm $net
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $spare_pins] / 3}] spare flops taken off the unit nets"

# FLOW_WIDE_TAPS names the clocks whose unit trees take clusters of up to 400 um. A unit tree of 120 um clusters
# took one more level than stepping C's for the time interleaver's 42 more sinks, and the builder padded every other
# branch to it.
set wide_tap_clocks [expr {[info exists ::env(FLOW_WIDE_TAPS)] ? $::env(FLOW_WIDE_TAPS) : ""}]
# FLOW_FREE_LEAVES names the clocks whose free trees are built here as one level of leaf buffers on the tap's net. The
# free registers and gates lie in a few groups spread over the core, and the builder's tree over them spans the groups
# with a balanced tree of several levels and pads its short branches with single buffers, all of which toggle at every
# edge. Here each group of clock pins takes one buffer at its centre, the tap drives the buffers, and the trunk's
# delay cells bring the tree up to its clock's latest sink as for any other tap.
set free_leaf_clocks [expr {[info exists ::env(FLOW_FREE_LEAVES)] ? $::env(FLOW_FREE_LEAVES) : ""}]
# A group spans at most this much in x and y together, in um, and holds at most this many clock pins
set free_leaf_span 120.0
set free_leaf_sinks 16
set free_leaf_cell sky130_fd_sc_hd__clkbuf_8

# Groups of clock pins by position
# Every pin starts as a group of its own. The two groups whose union has the smallest extent are joined while that
# union stays within the span and the count. Returns a list of groups, each a list of pins.
proc pin_groups {iterms span limit} {
    set groups {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        lappend groups [list [list $iterm] $x $y $x $y]
    }
    while {1} {
        set best ""
        set best_extent 1e18
        set count [llength $groups]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $groups $i] pins_a ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $groups $j] pins_b bx0 by0 bx1 by1
                if {[llength $pins_a] + [llength $pins_b] > $limit} continue
                set extent [expr {max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0)}]
                if {$extent <= $span && $extent < $best_extent} {
                    set best [list $i $j]
                    set best_extent $extent
                }
            }
        }
        if {$best eq ""} break
        lassign $best i j
        lassign [lindex $groups $i] pins_a ax0 ay0 ax1 ay1
        lassign [lindex $groups $j] pins_b bx0 by0 bx1 by1
        set joined [list [concat $pins_a $pins_b] [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
            [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
    }
    return [lmap group $groups { lindex $group 0 }]
}

# One leaf buffer for each group of a free tap's clock pins, at the centre of the group
proc free_leaves {net} {
    set groups [pin_groups [net_loads $net] $::free_leaf_span $::free_leaf_sinks]
    foreach pins $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [ord::dbu_to_microns [expr {round($sum_x / [llength $pins])}]]
        set y [ord::dbu_to_microns [expr {round($sum_y / [llength $pins])}]]
        add_buffer -load_pins [lmap iterm $pins { $iterm getName }] -buffer_cell $::free_leaf_cell \
            -location [list $x $y] -buffer_name [$net getName]_leaf -net_name [$net getName]_leaf
    }
    puts [format "cts: %s takes %d leaf buffers for %d clock pins" [$net getName] [llength $groups] \
        [llength [concat {*}$groups]]]
}

foreach {clock pin net} $taps {
    puts "cts: tree of [$net getName] behind [[$pin getInst] getName]"
    if {$clock in $free_leaf_clocks && [string match *_free_* [$net getName]]} {
        free_leaves $net
    } elseif {[string match *_free_* [$net getName]]} {
        clock_tree_synthesis -clk_nets [list [$net getName]] {*}$free_options
    } elseif {$clock in $wide_tap_clocks} {
        puts "cts: wide clusters for [$net getName]"
        clock_tree_synthesis -clk_nets [list [$net getName]] {*}$wide_options
    } else {
        clock_tree_synthesis -clk_nets [list [$net getName]] {*}$tree_options
    }
}

# Hang each SRAM clock pin on the nearest register leaf of its unit
# A leaf is a net of the unit's tree, not behind a gate, that drives register clock pins.
proc register_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm Q] ne "NULL"} { incr registers; continue }
        if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {$output ne "NULL"} { lappend leaves {*}[register_leaves [$output getNet]] }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}
# A leaf takes one SRAM at most, because two banks on one leaf took its registers' clock slew over 0.15 ns.
set sram_leaves {}
foreach {pin net} $macro_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [register_leaves $net] {
        if {[lsearch -exact $sram_leaves [$leaf getName]] >= 0} continue
        lassign [[net_driver $leaf] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    $pin connect $best
    lappend sram_leaves [$best getName]
    puts [format "cts: %s on %s, %.0f um from its driver" [[$pin getInst] getName] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# Hang each spare flop on the nearest leaf of its unit's tree
# A leaf here is a net of the unit's tree, not behind a gate, that drives gate or register clock pins, so it carries
# the unit's gated clock in its own sense.
proc tree_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm Q] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} { incr sinks; continue }
        if {[[$inst getMaster] isBlock]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {$output ne "NULL"} { lappend leaves {*}[tree_leaves [$output getNet]] }
    }
    if {$sinks} { lappend leaves $net }
    return $leaves
}
foreach {clock pin net} $spare_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [tree_leaves $net] {
        lassign [[net_driver $leaf] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} { error "cts: no leaf of [$net getName] for [[$pin getInst] getName]" }
    $pin connect $best
}

# Size the free trees' leaves down
# The builder sizes its leaf cells by load among the 16x cells, which toggle at every edge here with no cell moving.
# A free leaf drives a few registers, which a clkbuf_4 drives within the slew aim, or else a clkbuf_8.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm Q] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
set resized {}
foreach {clock pin net} $taps {
    if {![string match *_free_* [$net getName]]} continue
    foreach leaf [register_leaves $net] {
        set driver [[net_driver $leaf] getInst]
        if {[$driver isDoNotTouch]} continue
        lappend resized $driver [[$driver getMaster] getName] $leaf
        $driver swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_4]
    }
}
foreach cell {sky130_fd_sc_hd__clkbuf_8 restore} {
    estimate_parasitics -placement
    foreach {driver master leaf} $resized {
        if {[leaf_slew $leaf] <= $max_leaf_slew} continue
        $driver swapMaster [$db findMaster [expr {$cell eq "restore" ? $master : $cell}]]
    }
}

# Keep the free trees from repair, which sizes their cells up again
proc tree_cells_below {net} {
    set cells {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm Q] ne "NULL" || [is_gate $inst] || [[$inst getMaster] isBlock]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {$output eq "NULL"} continue
        lappend cells $inst {*}[tree_cells_below [$output getNet]]
    }
    return $cells
}
foreach {clock pin net} $taps {
    if {[string match *_free_* [$net getName]]} { foreach inst [tree_cells_below $net] { set_dont_touch $inst } }
}
set small 0
foreach {driver master leaf} $resized { if {[[$driver getMaster] getName] ne $master} { incr small } }
puts "cts: $small of [expr {[llength $resized] / 3}] free leaf cells sized down"

# Find the registers behind each tap
proc tap_sinks {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm Q] ne "NULL"} {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            continue
        }
        set output [$inst findITerm GCLK]
        if {$output eq "NULL"} { set output [$inst findITerm X] }
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend sinks {*}[tap_sinks [$output getNet]] }
    }
    return $sinks
}

# Latest arrival behind a tap at the slow corner
proc tap_latest {sinks} {
    set latest -1e9
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e6} { set latest [expr {max($latest, $arrival)}] }
    }
    return $latest
}

# Take a delay cell out again
proc remove_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [net_loads $output]
    foreach iterm $loads { $iterm disconnect }
    foreach iterm $loads { $iterm connect $input }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Move the latest taps ahead of the root
# A tap whose tree ends within a root buffer's delay (0.4 ns at the slow corner) of the longest one takes the trunk
# ahead of the root, so the root's delay falls only on taps that are delayed anyway.
estimate_parasitics -placement
set tap_sink_lists {}
foreach {clock pin net} $taps { lappend tap_sink_lists [tap_sinks $net] }
set root_delay 0.4
foreach clock {clk pclk} {
    set tree_ends {}
    foreach {tap_clock pin net} $taps sinks $tap_sink_lists {
        if {$tap_clock ne $clock} continue
        set start [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        lappend tree_ends $pin [expr {[tap_latest $sinks] - $start}]
    }
    set longest [tcl::mathfunc::max {*}[dict values $tree_ends]]
    set trunk_net [[[$block findInst [dict get $root_of $clock]] findITerm A] getNet]
    foreach {pin length} $tree_ends {
        if {$length < $longest - $root_delay} continue
        set inst [$pin getInst]
        unset_dont_touch $inst
        $pin disconnect
        $pin connect $trunk_net
        set_dont_touch $inst
        puts [format "cts: tap %s takes the trunk ahead of the root, tree %.3f ns, longest %.3f ns" [$inst getName] \
            $length $longest]
    }
}

# Repeat the port wires up to the roots
# The builder only repeats these wires. The trunk's own balance is set below, so the builder does not pad them.
clock_tree_synthesis -clk_nets [lmap net $port_nets { $net getName }] {*}$tree_options -no_insertion_delay

# Delay the early taps
# Each tap's latest register is brought up to within the tolerance of the latest of its clock, one delay cell at a
# time, taking the slowest cell that does not pass it, so that the delays never set the insertion. The cells stand
# beside the tap, on the trunk that toggles at every edge, where a few small cells cost far less than the padding
# of every branch of a free tree.
set tolerance 0.08
foreach clock {clk pclk} {
    estimate_parasitics -placement
    set latest_of_clock -1e9
    foreach {tap_clock pin net} $taps sinks $tap_sink_lists {
        if {$tap_clock eq $clock} { set latest_of_clock [expr {max($latest_of_clock, [tap_latest $sinks])}] }
    }
    foreach {tap_clock pin net} $taps sinks $tap_sink_lists {
        if {$tap_clock ne $clock} continue
        set name [[$pin getInst] getName]
        set latest [tap_latest $sinks]
        set added 0
        lassign [[$pin getInst] getLocation] x y
        foreach cell $::delay_cells {
            while {$latest < $latest_of_clock - $tolerance} {
                unset_dont_touch [$pin getInst]
                set delay [add_buffer -load_pins [list [get_full_name [get_pins $name/[[$pin getMTerm] getName]]]] \
                    -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name ${clock}_trunk_delay -net_name ${clock}_trunk_delay]
                estimate_parasitics -placement
                set later [tap_latest $sinks]
                if {$later > $latest_of_clock} {
                    remove_delay $delay
                    estimate_parasitics -placement
                    break
                }
                set_dont_touch $delay
                set latest $later
                incr added
            }
        }
        set_dont_touch [$pin getInst]
        puts [format "cts: tap %s latest %.3f ns after %d delay cells, clock latest %.3f ns" $name $latest $added \
            $latest_of_clock]
    }
}

# Delay one clock pin up to a window under its clock's latest sink
# Delay cells go in at the pin one at a time, slowest first, and none may bring the pin within 0.1 ns of the latest.
# Returns the pin's arrival and the number of cells.
proc delay_pin {pin latest window name} {
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set arrival [get_property $sta_pin arrival_max_rise]
    set added 0
    lassign [$pin getAvgXY] found x y
    foreach cell $::delay_cells {
        while {$arrival < $latest - $window} {
            set delay [add_buffer -load_pins [list [get_full_name $sta_pin]] -buffer_cell $cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
            estimate_parasitics -placement
            set later [get_property $sta_pin arrival_max_rise]
            if {$later > $latest - 0.1} {
                remove_delay $delay
                estimate_parasitics -placement
                break
            }
            set_dont_touch $delay
            set arrival $later
            incr added
        }
    }
    return [list $arrival $added]
}
proc clock_latest {clock} {
    set latest -1e9
    foreach {tap_clock pin net} $::taps sinks $::tap_sink_lists {
        if {$tap_clock eq $clock} { set latest [expr {max($latest, [tap_latest $sinks])}] }
    }
    return $latest
}

# Delay the early SRAM clocks
# With FLOW_SRAM_DELAY=1, an SRAM that is clocked more than the window ahead of the latest sink of its clock takes delay
# cells at its clock pin. Behind a clock gate of its own, the SRAM's gate and buffer stand at the tree's leaves, so its
# edge came up to 0.5 ns ahead of the registers. The delay cells then toggle only when the SRAM is selected.
set sram_window 0.3
if {[info exists ::env(FLOW_SRAM_DELAY)] && $::env(FLOW_SRAM_DELAY) eq "1"} {
    estimate_parasitics -placement
    set latest_of_clock [clock_latest clk]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [delay_pin [$inst findITerm clk0] $latest_of_clock $sram_window clk_sram_delay] arrival added
        puts [format "cts: %s clocked at %.3f ns after %d delay cells, clock latest %.3f ns" [$inst getName] $arrival \
            $added $latest_of_clock]
    }
}

# Delay the spare flops
# Each spare flop taken off a unit net is brought up to the window under its clock's latest sink.
if {[llength $spare_pins]} {
    estimate_parasitics -placement
    foreach {clock pin net} $spare_pins {
        lassign [delay_pin $pin [clock_latest $clock] $sram_window ${clock}_spare_delay] arrival added
        puts [format "cts: %s clocked at %.3f ns after %d delay cells, clock latest %.3f ns" [[$pin getInst] getName] \
            $arrival $added [clock_latest $clock]]
    }
}

report_cts -out_file $build/5_cts.tree.rpt

# Legalize the trunk
pad_cells
detailed_placement

# Time the ports from the built tree
read_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 0.05
global_connect

# Size up a small driver of a leaf that carries an SRAM beside registers
# Repair can size a leaf driver down to a clkbuf_2 for the register that shares its leaf with a macro. The macro's
# clock pin and the wire to it then took that register's clock slew over 0.15 ns at the typical corner, and with a
# clkbuf_8 the macro was still the latest sink of clk by 0.1 ns. The builder gives the other SRAM leaves a clkbuf_16.
set small_drivers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4}
foreach name $sram_leaves {
    set leaf [$block findNet $name]
    if {$leaf eq "NULL"} { puts "cts: SRAM leaf $name was renamed by repair and is not checked"; continue }
    set driver [[net_driver $leaf] getInst]
    set master [[$driver getMaster] getName]
    set registers 0
    foreach iterm [net_loads $leaf] { if {[[$iterm getInst] findITerm Q] ne "NULL"} { incr registers } }
    if {$master ni $small_drivers || !$registers} continue
    $driver swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_16]
    puts "cts: [$driver getName] on $name sized from $master to clkbuf_16 for its SRAM and $registers registers"
}

# Legalize
pad_cells
detailed_placement
check_placement -verbose -report_file_name $build/5_cts.placement.rpt

save_stage 5_cts

# Report timing at both corners
estimate_parasitics -placement
set report $build/5_cts.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
report_clock_skew -scenes slow >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary 5_cts
report_design_area
