# Spare cells

# Cluster contents
# Each cluster holds the same gates and one scan flop with reset. The reserved groups carry four flops and more
# gates for the two changes of stepping B.
set spare_cluster {
    nand2 sky130_fd_sc_hd__nand2_1 nand2 sky130_fd_sc_hd__nand2_1
    nor2 sky130_fd_sc_hd__nor2_1 nor2 sky130_fd_sc_hd__nor2_1
    inv sky130_fd_sc_hd__inv_1 inv sky130_fd_sc_hd__inv_1
    mux2 sky130_fd_sc_hd__mux2_1 xor2 sky130_fd_sc_hd__xor2_1
    a21o sky130_fd_sc_hd__a21o_1 a21o sky130_fd_sc_hd__a21o_1
    a22o sky130_fd_sc_hd__a22o_1 o21a sky130_fd_sc_hd__o21a_1
    flop sky130_fd_sc_hd__sdfrtp_1
}
set spare_reserved {
    flop sky130_fd_sc_hd__sdfrtp_1 flop sky130_fd_sc_hd__sdfrtp_1
    flop sky130_fd_sc_hd__sdfrtp_1 flop sky130_fd_sc_hd__sdfrtp_1
    nand2 sky130_fd_sc_hd__nand2_1 nand2 sky130_fd_sc_hd__nand2_1
    nor2 sky130_fd_sc_hd__nor2_1 nor2 sky130_fd_sc_hd__nor2_1
    inv sky130_fd_sc_hd__inv_1 inv sky130_fd_sc_hd__inv_1
    mux2 sky130_fd_sc_hd__mux2_1 mux2 sky130_fd_sc_hd__mux2_1
    a21o sky130_fd_sc_hd__a21o_1 a21o sky130_fd_sc_hd__a21o_1 a21o sky130_fd_sc_hd__a21o_1
    a22o sky130_fd_sc_hd__a22o_1 a22o sky130_fd_sc_hd__a22o_1
    o21a sky130_fd_sc_hd__o21a_1 xor2 sky130_fd_sc_hd__xor2_1
}

# Area of one master
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Standard-cell area without taps and fill
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in [concat $::tap_cell $::fill_cells]} continue
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# Clock and reset of each domain
# A domain's reset is the net on most of its flops' reset pins, and the flops of its region name it.
proc domain_reset {pattern} {
    set count {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        dict incr count [[$pin getNet] getName]
    }
    if {![dict size $count]} { error "domain_reset: no flop with a reset matches $pattern" }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    return [[ord::get_db_block] findNet $best]
}

# Make one group of spares round a point
# Every input and the flop's D go to the group's own tie cell. The gates are dont_touch, and the flop is left free
# because the tree builder will not connect the clock of a dont_touch flop.
proc make_spare_group {prefix contents x y clock reset} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet scan_en]
    set tie [odb::dbInst_create $block [$db findMaster $::tie_cell] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    set row_width [ord::microns_to_dbu 24]
    set left [ord::microns_to_dbu $x]
    set position $left
    set bottom [ord::microns_to_dbu $y]
    $tie setLocation $position $bottom
    $tie setPlacementStatus PLACED
    incr position [[$tie getMaster] getWidth]
    set index {}
    foreach {kind name} $contents {
        set master [$db findMaster $name]
        set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict set index $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock }
                RESET_B { $iterm connect $reset }
                SCE { $iterm connect $enable }
                SCD {}
                default { $iterm connect $low }
            }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        if {$position - $left > $row_width} {
            set position $left
            incr bottom [$master getHeight]
        }
        $inst setLocation $position $bottom
        $inst setPlacementStatus PLACED
        incr position [$master getWidth]
    }
    $low setDoNotTouch 1
}

# Clock net of a flop's unit
# The walk up from a clock pin ends at the output of a unit gate, or else at that of the outermost clock gate, or
# at the clock port, so that a spare flop can take the clock of the unit around it and stop with that unit.
proc unit_clock {iterm} {
    set net [$iterm getNet]
    set outermost "NULL"
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [expr {$outermost ne "NULL" ? $outermost : $net}] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "NULL" }
        set inst [$driver getInst]
        if {[string match *unit_gate* [$inst getName]]} { return $net }
        if {[$inst findITerm GCLK] ne "NULL"} { set outermost $net }
        set input ""
        foreach pin {CLK A} { if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin]; break } }
        if {$input eq ""} { return "NULL" }
        set net [$input getNet]
    }
    return "NULL"
}

# Insert the spares over the regions that hold logic
# Bins of 40 um with a fifth of their area in placed cells mark the logic. The cluster grid is the widest regular
# pitch whose points in such bins give enough clusters for the share, counted against the cell area at this
# point, which the trees and repair later raise by about a sixth.
proc insert_spares {share report_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set area [cell_area]

    # Measure the placed density
    set bin 40.0
    set density {}
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::tap_cell} continue
        lassign [$inst getLocation] x y
        set key [list [expr {int([ord::dbu_to_microns $x] / $bin)}] [expr {int([ord::dbu_to_microns $y] / $bin)}]]
        dict set density $key [expr {([dict exists $density $key] ? [dict get $density $key] : 0.0) + [master_area $master]}]
        if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
    }
    set logic_bins [dict filter $density script {key value} { expr {$value >= 0.2 * $bin * $bin} }]

    # Sort the flops by unit clock, for the region of each cluster
    set clock_of {}
    set domain_of {}
    foreach flop $flops {
        set source [clock_source [$flop findITerm CLK]]
        set net [unit_clock [$flop findITerm CLK]]
        if {$source eq "" || $net eq "NULL"} continue
        lappend clock_of [$flop getLocation] [$net getName]
        dict set domain_of [$net getName] $source
    }

    # Size the grid
    set cluster_area 0.0
    foreach {kind name} $::spare_cluster { set cluster_area [expr {$cluster_area + [master_area [$db findMaster $name]]}] }
    set reserved_area 0.0
    foreach {kind name} $::spare_reserved { set reserved_area [expr {$reserved_area + [master_area [$db findMaster $name]]}] }
    set needed [expr {int(ceil(($share * $area - 2 * $reserved_area) / $cluster_area))}]
    set core [$block getCoreArea]
    set x0 [ord::dbu_to_microns [$core xMin]]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set x1 [ord::dbu_to_microns [$core xMax]]
    set y1 [ord::dbu_to_microns [$core yMax]]
    for {set pitch 400.0} {$pitch >= 20.0} {set pitch [expr {$pitch - 5.0}]} {
        set points {}
        for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
            for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
                if {[dict exists $logic_bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]]} { lappend points $x $y }
            }
        }
        if {[llength $points] / 2 >= $needed} break
    }
    puts [format "spares: %.0f um2 of cells, %d clusters of %.1f um2 needed, grid pitch %.0f um, %d points" \
        $area $needed $cluster_area $pitch [expr {[llength $points] / 2}]]

    # Place a cluster at each point, on the unit clock of most of the nearest flops
    # The flop takes its domain's reset. Where no flop lies near, the cluster takes the free core clock.
    set clocks [dict create clk [$block findNet clk] pclk [$block findNet pclk]]
    set resets [dict create \
        clk [domain_reset *u_write_scheduler.occupancy*] \
        pclk [domain_reset *u_config_regs.*]]
    set report [open $report_file w]
    set made 0
    foreach {x y} $points {
        set votes {}
        set reach [ord::microns_to_dbu 60]
        foreach {location net} $clock_of {
            lassign $location fx fy
            if {abs($fx - [ord::microns_to_dbu $x]) < $reach && abs($fy - [ord::microns_to_dbu $y]) < $reach} {
                dict incr votes $net
            }
        }
        set net clk
        set domain clk
        if {[dict size $votes]} {
            set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set domain [dict get $domain_of $net]
        }
        set name [format "spare_x%04d_y%04d" [expr {int($x)}] [expr {int($y)}]]
        make_spare_group $name $::spare_cluster [expr {$x - 12}] $y [$block findNet $net] [dict get $resets $domain]
        puts $report "cluster $name clock $domain net $net x [format %.1f $x] y [format %.1f $y]"
        incr made
    }

    # Place the reserved groups at the centres of their units
    foreach {group pattern clock} {core *u_write_scheduler.* clk apb u_config_regs.* pclk} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        set x [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
        set y [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
        make_spare_group spare_reserved_$group $::spare_reserved $x $y [dict get $clocks $clock] [dict get $resets $clock]
        puts $report "reserved spare_reserved_$group clock $clock x [format %.1f $x] y [format %.1f $y]"
    }
    puts $report [format "pitch_um %.0f clusters %d cluster_area_um2 %.2f reserved_area_um2 %.2f" $pitch $made $cluster_area $reserved_area]
    close $report
    puts "spares: $made clusters and 2 reserved groups"

    # Legalize the spares and keep them in place
    # The placement after stitching moves every other cell again, so the spares stay on their grid.
    pad_cells
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}
