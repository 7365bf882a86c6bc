# Placed cell area by region

source flow/setup.tcl
set stage [expr {[info exists ::env(REGION_STAGE)] ? $::env(REGION_STAGE) : "4_place"}]
load_stage $stage
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Bank columns from the macros' positions
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *u_bank_* [$inst getName]]} { lappend banks $inst }
}
if {[llength $banks] != 8} { error "region shares: found [llength $banks] banks, expected 8" }
set xs [lsort -real -unique [lmap inst $banks { um [[$inst getBBox] xMin] }]]
if {[llength $xs] != 2} { error "region shares: banks stand in [llength $xs] columns, expected 2" }
set columns {}
foreach x $xs {
    set members [lmap inst $banks { expr {abs([um [[$inst getBBox] xMin]] - $x) < 0.01 ? $inst : [continue]} }]
    set boxes [lsort -real -decreasing -index 1 [lmap inst $members {
        set box [$inst getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]]
    lappend columns $boxes
}
lassign $columns left right
set left_x1 [lindex $left 0 2]
set right_x0 [lindex $right 0 0]
set right_x1 [lindex $right 0 2]

# Pin channels: between the two banks of each facing pair, in either column
set pins {}
foreach column $columns {
    foreach {upper lower} {0 1 2 3} {
        lassign [lindex $column $upper] x0 upper_y0
        lassign [lindex $column $lower] - - x1 lower_y1
        lappend pins [list $x0 $lower_y1 $x1 $upper_y0]
    }
}

# Sort the cells by centre: scheduler channel, pin channels, east of the right column, the rest
set area [dict create scheduler 0.0 east 0.0 other 0.0]
for {set index 0} {$index < [llength $pins]} {incr index} { dict set area pin$index 0.0 }
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set total [expr {$total + $cell}]
    set region other
    if {$x > $left_x1 && $x < $right_x0} {
        set region scheduler
    } elseif {$x > $right_x1} {
        set region east
    } else {
        set index 0
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set region pin$index; break }
            incr index
        }
    }
    dict set area $region [expr {[dict get $area $region] + $cell}]
}
if {$total <= 0} { error "region shares: no placed cells in $stage" }
# Report each region and write "scheduler PIN east", PIN the largest pin channel's share
set pin_share 0.0
dict for {region value} $area {
    set share [expr {$value / $total}]
    puts [format "region shares: %-9s %9.0f um2 %5.1f%%" $region $value [expr {100 * $share}]]
    if {[string match pin* $region]} { set pin_share [expr {max($pin_share, $share)}] }
}
puts [format "region shares: total %.0f um2 of placed cells in %s" $total $stage]
set out [open $build/$stage.shares w]
puts $out [format "%.3f %.3f %.3f" [expr {[dict get $area scheduler] / $total}] $pin_share [expr {[dict get $area east] / $total}]]
close $out
puts "region shares: wrote $build/$stage.shares"
