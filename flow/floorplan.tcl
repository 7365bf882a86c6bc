# Floorplan of ofdm_ilv

source flow/setup.tcl
source flow/scan.tcl
load_netlist $::env(FLOW_NETLIST)
read_constraints
set block [ord::get_db_block]

# Keep the threshold taps of the write queues
# A metal-only change moves their inputs, so repair must neither size nor remove them.
set taps [get_cells -hierarchical *_tap.u_cell]
if {[llength $taps] != 16} { error "floorplan: [llength $taps] threshold taps, not 16" }
set_dont_touch $taps
proc um {dbu} { ord::dbu_to_microns $dbu }
proc snap {value {step 0.005}} { expr {round($value / $step) * $step} }

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]
puts [format "floorplan: %d macros of %.2f x %.2f um, %.0f um2 of macros, %.0f um2 of cells" \
    [llength $macros] $macro_width $macro_height $macro_area $cell_area]

# Derive the core
# The core is a 3:2 rectangle at 45% utilization of cells and macros, on the row and site grid. FLOORPLAN_CORE
# (width and height in um) replaces it once the outline is frozen.
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite unithd] ne "NULL"} { set site [$library findSite unithd] }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set utilization 0.45
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt(1.5 * $core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / 1.5 / $row_height) * $row_height}]
puts [format "floorplan: derived core %.2f x %.2f um" $core_width $core_height]
if {[info exists ::env(FLOORPLAN_CORE)] && $::env(FLOORPLAN_CORE) ne ""} {
    lassign $::env(FLOORPLAN_CORE) core_width core_height
    puts [format "floorplan: core set by FLOORPLAN_CORE to %.2f x %.2f um" $core_width $core_height]
}
puts [format "floorplan: utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die and rows
# The 20 um margin round the core carries the port 1 tie-offs of the macros whose top edge is flush with the core.
set margin_x [expr {44 * $site_width}]
set margin_y [expr {7 * $row_height}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site unithd
lassign $core core_left core_bottom core_right core_top

# Make the tracks from the kit's table
set in [open $tracks_file]
foreach line [split [read $in] \n] {
    if {[llength $line] != 4} continue
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
}
close $in
dict for {layer both} $tracks {
    lassign [dict get $both X] x_offset x_pitch
    lassign [dict get $both Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_layers

# Find the macros by master and name
set banks {}
set buffers {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_master} { error "floorplan: $name is no $sram_master" }
    if {[regexp {u_bank_(\d+)} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {u_freq_interleaver.*u_buffer_(\d+)} $name -> index]} {
        dict set buffers $index $inst
    } else {
        error "floorplan: $name is neither a delay bank nor a frequency-interleaver buffer"
    }
}
if {[dict size $banks] != 8 || [dict size $buffers] != 2} {
    error "floorplan: found [dict size $banks] banks and [dict size $buffers] buffers, expected 8 and 2"
}

# Size the channels
# Across the core from west to east: the input stage strip, the left bank column, the scheduler channel, the right
# bank column, the frequency-interleaver channel, its two buffers and the output stage strip. Each column holds two
# facing pairs: a pin channel inside each pair and a tie channel between.
set derived [expr {[info exists ::env(FLOORPLAN_CHANNELS)] && $::env(FLOORPLAN_CHANNELS) eq "derived"}]
set row_aligns {0 1 -1 0}
if {$derived} {
    # The compact outline: every width is derived from the netlist and checked (flow/channels.tcl).
    source flow/channels.tcl
    set least [derive_channels $banks $buffers $cell_area $macro_width $macro_height $core_height 10.0]
    set widths [share_width $least $core_width $macro_width]
    set heights [share_height $least $core_bottom $core_top $macro_height]
    set input_strip [dict get $widths input]
    set scheduler_channel [dict get $widths scheduler]
    set interleaver_channel [dict get $widths interleaver]
    set spare [expr {$interleaver_channel + [dict get $widths output]}]
    set pin_channel [dict get $heights pin]
    set tie_channel [dict get $heights tie]
    set row_aligns [list 0 [dict get $heights row1_align] [dict get $heights row2_align] 0]
} else {
    # Release 1.0's outline: the widths were set with the outline, and the last two gaps share what is left.
    set input_strip 200.0
    set scheduler_channel 480.0
    set spare [expr {$core_width - $input_strip - $scheduler_channel - 3 * $macro_width}]
    set interleaver_channel [expr {$spare / 2}]
    set pin_channel 200.0
    set tie_channel [expr {$core_height - 4 * $macro_height - 2 * $pin_channel}]
    if {$tie_channel < 60.0} {
        set tie_channel 60.0
        set pin_channel [expr {($core_height - 4 * $macro_height - $tie_channel) / 2}]
    }
    if {$spare < 120.0 || $pin_channel < 120.0} {
        error [format "floorplan: core %.2f x %.2f um leaves %.1f um east and %.1f um pin channels" \
            $core_width $core_height $spare $pin_channel]
    }
}
puts [format "floorplan: channels: input %.1f, scheduler %.1f, interleaver %.1f, output %.1f, pin %.1f, tie %.1f um" \
    $input_strip $scheduler_channel $interleaver_channel [expr {$spare - $interleaver_channel}] $pin_channel $tie_channel]

# Place a macro on the manufacturing grid
# An inner macro's top edge goes 0.8 um above a multiple of 6.9 um, which is where such columns have routed. It
# moves up (align 1) or down (align -1), away from the channel that must keep its width.
proc put_macro {inst x y orientation {align 0}} {
    if {$align} {
        set top [expr {$y + $::macro_height}]
        set steps [expr {($top - 0.8) / 6.9}]
        set top [expr {($align > 0 ? ceil($steps) : floor($steps)) * 6.9 + 0.8}]
        set y [expr {$top - $::macro_height}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Place the bank columns
# Port 0 pins face the pin channel and control pins the scheduler channel: the left column is mirrored.
set left_x [expr {$core_left + $input_strip}]
set right_x [expr {$left_x + $macro_width + $scheduler_channel}]
set rows [list \
    [expr {$core_top - $macro_height}] 0 \
    [expr {$core_top - 2 * $macro_height - $pin_channel}] 1 \
    [expr {$core_bottom + $macro_height + $pin_channel}] -1 \
    $core_bottom 0]
set left_orientations {MY R180 MY R180}
set right_orientations {R0 MX R0 MX}
foreach {y -} $rows index {0 1 2 3} align $row_aligns {
    put_macro [dict get $banks $index] $left_x $y [lindex $left_orientations $index] $align
    put_macro [dict get $banks [expr {$index + 4}]] $right_x $y [lindex $right_orientations $index] $align
}

# Place the frequency-interleaver buffers
# The pair faces across its own pin channel at mid-height, control pins towards the right bank column.
set buffer_x [expr {$right_x + $macro_width + $interleaver_channel}]
set middle [expr {($core_bottom + $core_top) / 2}]
put_macro [dict get $buffers 0] $buffer_x [expr {$middle + $pin_channel / 2}] R0 1
put_macro [dict get $buffers 1] $buffer_x [expr {$middle - $pin_channel / 2 - $macro_height}] MX -1
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "floorplan: %-44s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Check the placed channels against their least widths
# Only the derived outline has least widths; a placed macro that leaves a channel under its width stops the run.
if {$derived} {
    set left_column [lsort -real -decreasing [lmap index {0 1 2 3} { um [[[dict get $banks $index] getBBox] yMin] }]]
    set measured [dict create \
        input [expr {$left_x - $core_left}] \
        scheduler [expr {$right_x - $left_x - $macro_width}] \
        interleaver [expr {$buffer_x - $right_x - $macro_width}] \
        output [expr {$core_right - $buffer_x - $macro_width}] \
        pin [expr {min([lindex $left_column 0] - [lindex $left_column 1] - $macro_height, [lindex $left_column 2] - [lindex $left_column 3] - $macro_height)}] \
        tie [expr {[lindex $left_column 1] - [lindex $left_column 2] - $macro_height}]]
    set short {}
    foreach name {input scheduler interleaver output pin tie} {
        set have [dict get $measured $name]
        set need [dict get $least $name]
        puts [format "floorplan: check %-11s channel %7.1f um, least %7.1f um" $name $have $need]
        if {$have < $need - 0.005} { lappend short [format "%s %.1f < %.1f" $name $have $need] }
    }
    if {[llength $short]} { error "floorplan: channels under their least widths: [join $short {, }]" }
}

# Keep out round the macros
# A 10 um ring round every macro stays free of cells, so that the router can reach the pins on its edges.
set halo 10.0
foreach inst $macros {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_left, [um [$box xMin]] - $halo)}] [expr {max($core_bottom, [um [$box yMin]] - $halo)}] \
        [expr {min($core_right, [um [$box xMax]] + $halo)}] [expr {min($core_top, [um [$box yMax]] + $halo)}]]
}

# Keep logic out of the tie channels and channel mouths
# The tie channels carry the data spine and the port 1 tie-offs, and the pin channels turn their wires into the
# scheduler channel at their mouths. Soft blockages keep global placement out of both and let legalization in.
set mouth 30.0
set tie_bottom [expr {$core_bottom + 2 * $macro_height + $pin_channel}]
set tie_top [expr {$core_top - 2 * $macro_height - $pin_channel}]
foreach x [list $left_x $right_x] {
    create_blockage -soft -region [list $x $tie_bottom [expr {$x + $macro_width}] $tie_top]
}
foreach {bottom top} [list \
        [expr {$core_top - $macro_height - $pin_channel}] [expr {$core_top - $macro_height}] \
        [expr {$core_bottom + $macro_height}] [expr {$core_bottom + $macro_height + $pin_channel}]] {
    create_blockage -soft -region [list [expr {$left_x + $macro_width}] $bottom [expr {$left_x + $macro_width + $mouth}] $top]
    create_blockage -soft -region [list [expr {$right_x - $mouth}] $bottom $right_x $top]
}

# Place the pins by edge
# Each group is spread over the stretch of its edge that faces the logic it serves. Pins on the north and south
# edges are on met2, those on the west and east edges on met3.
lassign $die die_left die_bottom die_right die_top
proc on_track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }
proc spread_pins {ports edge from to} {
    set layer [expr {$edge in {north south} ? "met2" : "met3"}]
    set count [llength $ports]
    set step [expr {($to - $from) / max(1, $count)}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            north { set location [list [on_track $position 0.23 0.46] $::die_top] }
            south { set location [list [on_track $position 0.23 0.46] $::die_bottom] }
            west  { set location [list $::die_left [on_track $position 0.34 0.68]] }
            east  { set location [list $::die_right [on_track $position 0.34 0.68]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}
set channel_left [expr {$left_x + $macro_width}]
set channel_right $right_x
set west [concat [port_names in_valid] [port_names in_sym_start] [port_names in_cfg_start] [port_names in_data*] [port_names in_ready]]
spread_pins $west west [expr {$middle - 60}] [expr {$middle + 60}]
set east [concat [port_names out_valid] [port_names out_sym_*] [port_names out_data*] [port_names out_index*] [port_names out_ready]]
spread_pins $east east [expr {$middle - 120}] [expr {$middle + 120}]
set north [concat [port_names apb_paddr*] [port_names apb_psel] [port_names apb_penable] [port_names apb_pwrite] \
    [port_names preset_n] [port_names pclk] [port_names apb_pready] [port_names apb_pslverr] [port_names irq] \
    [port_names apb_pwdata*] [port_names apb_prdata*]]
spread_pins $north north [expr {$channel_left + 20}] [expr {$channel_right - 20}]
set south [concat [port_names scan_in*] [port_names scan_en] [port_names rst_n] [port_names clk] [port_names scan_mode] [port_names scan_out*]]
spread_pins $south south [expr {$channel_left + 140}] [expr {$channel_right - 140}]
set placed [llength [concat $west $east $north $south]]
set ports [llength [get_ports *]]
if {$placed != $ports} { error "floorplan: placed $placed of $ports pins" }

# Place the taps
# sky130 needs a tap within 15 um along each well, so taps go every 14 um, and no rows stay inside the macro halo.
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Swap the flops for their scan twins
swap_scan_flops

# Save and report
save_stage 2_floorplan
set report [open $build/2_floorplan.rpt w]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" [lindex $die 2] [lindex $die 3]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channels_um input %.1f scheduler %.1f interleaver %.1f pin %.1f tie %.1f" \
    $input_strip $scheduler_channel $interleaver_channel $pin_channel $tie_channel]
if {$derived} {
    puts $report [format "least_um input %.1f scheduler %.1f interleaver %.1f output %.1f pin %.1f tie %.1f" \
        {*}[lmap name {input scheduler interleaver output pin tie} { dict get $least $name }]]
    puts $report [format "measured_um input %.1f scheduler %.1f interleaver %.1f output %.1f pin %.1f tie %.1f" \
        {*}[lmap name {input scheduler interleaver output pin tie} { dict get $measured $name }]]
}
puts $report [format "scheduler_channel_um %.2f %.2f" [expr {$left_x + $macro_width}] $right_x]
close $report
