# Channel widths of the compact outline

# Derivation settings
# Each channel's least width adds its keep-outs, the routes that cross it over the tracks that carry them, and the
# placed cell area of its region over its rows. Routes may use half the tracks of the layers that run along the channel, the plan's rule. Cells may fill half
# the rows that a channel holds outside the macro keep-outs. Placed cell area is the netlist's cell area times the
# growth that scan, repair, the clock trees and spares gave release 1.0 (351,860 um2 placed of 269,755 um2
# synthesized, 1.30), shared out by region as release 1.0's placement shared it: 59% in the scheduler channel, 1% in
# each bank pin channel and the rest east of the right bank column.
set channel_route_use 0.5
set channel_cell_density 0.5
set channel_growth 1.30
set channel_share_scheduler 0.59
set channel_share_pin 0.01
set channel_share_east 0.37
# FLOORPLAN_SHARES replaces the three shares, as "scheduler pin east", with those that a placement of the stepping's
# own netlist measured (make region-shares).
if {[info exists ::env(FLOORPLAN_SHARES)] && $::env(FLOORPLAN_SHARES) ne ""} {
    if {[llength $::env(FLOORPLAN_SHARES)] != 3} { error "channels: FLOORPLAN_SHARES is not three shares" }
    lassign $::env(FLOORPLAN_SHARES) channel_share_scheduler channel_share_pin channel_share_east
    foreach share $::env(FLOORPLAN_SHARES) {
        if {![string is double -strict $share] || $share < 0 || $share > 1} { error "channels: share $share is not between 0 and 1" }
    }
    puts "floorplan: region shares from FLOORPLAN_SHARES: scheduler $channel_share_scheduler, pin $channel_share_pin, east $channel_share_east"
}
# A strip at the core's west or east edge keeps at least 20 um of rows beside the keep-out: rows under 14 um get no
# taps, and the ports' buffers and the tie cells of port 1 stand there.
set channel_edge_rows 20.0

# Tracks per um across a channel on the layers that run along it, less the share of met4 that the power straps take
# (1.6 um every 27.14 um)
proc channel_tracks {direction} {
    set strap_share [expr {1.6 / 27.14}]
    if {$direction eq "vertical"} {
        return [expr {1.0 / 0.46 + (1.0 - $strap_share) / 0.92}]
    }
    return [expr {1.0 / 0.34 + 1.0 / 0.68}]
}

# Signal nets on a macro's pins: port 0's data edge, port 0's control pins, and the rest
# The data edge is the one that din0, dout0 and wmask0 stand on, found from the pin shapes; port 0's clock is left
# out, since the clock tree brings it. Constant nets are tie-offs.
proc macro_nets {inst} {
    set master [$inst getMaster]
    set height [$master getHeight]
    set data {}
    set control {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(din0|dout0|wmask0|addr0|csb0|web0)} $name]} continue
        set driver_is_tie 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} { set driver_is_tie 1 }
        }
        if {$driver_is_tie} continue
        set box [[$iterm getMTerm] getBBox]
        if {[$box yMin] < [ord::microns_to_dbu 2.0] || [$box yMax] > $height - [ord::microns_to_dbu 2.0]} {
            lappend data [$net getName]
        } else {
            lappend control [$net getName]
        }
    }
    return [list [lsort -unique $data] [lsort -unique $control]]
}

# Derive the least width of every channel
# Returns a dictionary of least widths, with the counts that set them, and prints each derivation.
proc derive_channels {banks buffers cell_area macro_width macro_height core_height halo} {
    set placed [expr {$cell_area * $::channel_growth}]
    set vertical [expr {$::channel_route_use * [channel_tracks vertical]}]
    set horizontal [expr {$::channel_route_use * [channel_tracks horizontal]}]

    # Bank pin channel: the data-edge routes of the facing pair run along it to its mouth
    set pin_routes 0
    foreach {upper lower} {0 1 2 3 4 5 6 7} {
        set routes [llength [lsort -unique [concat \
            [lindex [macro_nets [dict get $banks $upper]] 0] [lindex [macro_nets [dict get $banks $lower]] 0]]]]
        set pin_routes [expr {max($pin_routes, $routes)}]
    }
    set pin_cells [expr {$::channel_share_pin * $placed / ($::channel_cell_density * $macro_width)}]
    set pin_least [expr {2 * $halo + $pin_routes / $horizontal + $pin_cells}]

    # Tie channel: the data spine from the west ports runs along it
    set spine [llength [get_ports in_*]]
    set tie_least [expr {2 * $halo + $spine / $horizontal}]

    # Scheduler channel: every port 0 net of the four banks on one side of mid-height crosses a cut between a pin
    # channel and the spine
    set cut 0
    foreach side {{0 1 4 5} {2 3 6 7}} {
        set nets {}
        foreach index $side { set nets [concat $nets {*}[macro_nets [dict get $banks $index]]] }
        set cut [expr {max($cut, [llength [lsort -unique $nets]])}]
    }
    set scheduler_cells [expr {$::channel_share_scheduler * $placed / ($::channel_cell_density * $core_height)}]
    set scheduler_least [expr {2 * $halo + $cut / $vertical + $scheduler_cells}]

    # Interleaver channel: each buffer's port 0 nets turn along it; the east region's cells go first into the free
    # rows of the buffer column above and below the pair
    set buffer_routes 0
    foreach index {0 1} {
        set buffer_routes [expr {max($buffer_routes, [llength [concat {*}[macro_nets [dict get $buffers $index]]]])}]
    }
    set buffer_free [expr {$macro_width * ($core_height - 2 * $macro_height - $pin_least - 2 * $halo)}]
    set east_cells [expr {$::channel_share_east * $placed}]
    set east_left [expr {max(0.0, $east_cells - $::channel_cell_density * $buffer_free)}]
    set interleaver_least [expr {2 * $halo + $buffer_routes / $vertical + $east_left / ($::channel_cell_density * $core_height)}]

    # Edge strips: the ports' routes turn along them to the channel they serve
    set west_routes [llength [get_ports in_*]]
    set east_routes [llength [get_ports out_*]]
    set input_least [expr {$halo + $::channel_edge_rows + $west_routes / $vertical}]
    set output_least [expr {$halo + $::channel_edge_rows + $east_routes / $vertical}]

    puts [format "floorplan: derived placed cell area %.0f um2 (%.0f um2 synthesized times %.2f)" $placed $cell_area $::channel_growth]
    puts [format "floorplan: derived pin channel %.1f um: %d routes over %.2f tracks per um, %.1f um of cells, halos" \
        $pin_least $pin_routes $horizontal $pin_cells]
    puts [format "floorplan: derived tie channel %.1f um: %d spine routes over %.2f tracks per um, halos" \
        $tie_least $spine $horizontal]
    puts [format "floorplan: derived scheduler channel %.1f um: %d routes per cut over %.2f tracks per um, %.1f um of cells, halos" \
        $scheduler_least $cut $vertical $scheduler_cells]
    puts [format "floorplan: derived interleaver channel %.1f um: %d buffer routes, %.0f um2 of east cells beyond the buffer column's %.0f um2 of rows" \
        $interleaver_least $buffer_routes $east_left $buffer_free]
    puts [format "floorplan: derived input strip %.1f um (%d ports), output strip %.1f um (%d ports)" \
        $input_least $west_routes $output_least $east_routes]
    return [dict create pin $pin_least tie $tie_least scheduler $scheduler_least interleaver $interleaver_least \
        input $input_least output $output_least pin_routes $pin_routes cut $cut buffer_routes $buffer_routes]
}

# Share the core's width among the channels
# Every channel gets its least width and the width left over is shared in proportion to those widths.
proc share_width {least core_width macro_width} {
    set names {input scheduler interleaver output}
    set total 0.0
    foreach name $names { set total [expr {$total + [dict get $least $name]}] }
    set free [expr {$core_width - 3 * $macro_width}]
    if {$free < $total} {
        error [format "floorplan: the core leaves %.1f um for channels across, and they need %.1f um" $free $total]
    }
    set widths {}
    foreach name $names {
        dict set widths $name [expr {floor([dict get $least $name] * $free / $total / 0.46) * 0.46}]
    }
    set used 0.0
    foreach name $names { set used [expr {$used + [dict get $widths $name]}] }
    dict set widths scheduler [expr {[dict get $widths scheduler] + $free - $used}]
    return $widths
}

# Heights of the pin and tie channels, with the inner macros on the 6.9 um grid
# The inner rows' top edges go 0.8 um above a multiple of 6.9 um. Of the four ways to round them, the one that
# leaves the most room over the least widths is taken.
proc share_height {least core_bottom core_top macro_height} {
    set free [expr {$core_top - $core_bottom - 4 * $macro_height}]
    set pin_least [dict get $least pin]
    set tie_least [dict get $least tie]
    if {$free < 2 * $pin_least + $tie_least} {
        error [format "floorplan: the core leaves %.1f um for channels in height, and they need %.1f um" \
            $free [expr {2 * $pin_least + $tie_least}]]
    }
    # The height left over is shared evenly among the three channels before rounding.
    set pin [expr {$pin_least + ($free - 2 * $pin_least - $tie_least) / 3}]
    set best ""
    foreach upper {1 -1} {
        foreach lower_align {1 -1} {
            set row1_top [expr {$core_top - $macro_height - $pin}]
            set row1_top [expr {($upper > 0 ? ceil(($row1_top - 0.8) / 6.9) : floor(($row1_top - 0.8) / 6.9)) * 6.9 + 0.8}]
            set row2_top [expr {$core_bottom + 2 * $macro_height + $pin}]
            set row2_top [expr {($lower_align > 0 ? ceil(($row2_top - 0.8) / 6.9) : floor(($row2_top - 0.8) / 6.9)) * 6.9 + 0.8}]
            set upper_pin [expr {$core_top - $macro_height - $row1_top}]
            set lower_pin [expr {$row2_top - $macro_height - $core_bottom - $macro_height}]
            set tie [expr {$row1_top - $macro_height - $row2_top}]
            set margin [expr {min($upper_pin - $pin_least, $lower_pin - $pin_least, $tie - $tie_least)}]
            if {$best eq "" || $margin > [lindex $best 0]} {
                set best [list $margin $upper $lower_align $upper_pin $lower_pin $tie]
            }
        }
    }
    lassign $best margin upper lower upper_pin lower_pin tie
    if {$margin < 0} {
        error [format "floorplan: on the 6.9 um grid the pin channels are %.1f and %.1f um and the tie channel %.1f um, under %.1f and %.1f" \
            $upper_pin $lower_pin $tie $pin_least $tie_least]
    }
    return [dict create pin $pin row1_align $upper row2_align $lower upper_pin $upper_pin lower_pin $lower_pin tie $tie]
}
