# Half-cycle SRAM read paths

source flow/setup.tcl
set stage $::env(HALF_CYCLE_STAGE)
set ::clock_tree_built 1
load_stage $stage
read_constraints
set_layers
if {$stage eq "final"} {
    read_spef -corner slow $build/final.slow.spef
} else {
    estimate_parasitics -global_routing
}
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Report each bank's worst read path and where its cells stand
# The read data is valid after the macro's falling edge, so these paths have half a cycle. A cell counts as in the
# pin channel if it lies within the bank's width and 120 um of its data edge.
set report [open $build/$stage.half_cycle.rpt w]
puts $report "# Half-cycle SRAM read paths of $stage, slow corner"
puts $report [format "%-8s %-6s %9s  %-26s %-26s %s" bank orient slack_ns "macro x, y (um)" "path cells x, y (um)" "cells in pin channel"]
set worst 1e9
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match *u_bank_*u_macro [$inst getName]] ? [$inst getName] : [continue]} }]] {
    set macro [$block findInst $inst]
    regexp {u_bank_(\d+)} $inst -> index
    set box [$macro getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    # The data edge faces the pin channel: down for N and FN, up for S and FS
    set orient [$macro getOrient]
    set down [expr {$orient in {R0 MY}}]
    set paths [find_timing_paths -from [get_pins $inst/dout0*] -scenes slow -path_delay max -group_path_count 32 -endpoint_path_count 1]
    if {![llength $paths]} { error "half cycle: no timing path from $inst/dout0" }
    set slack 1e9
    set cells {}
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            lappend cells [get_full_name $cell]
        }
    }
    set worst [expr {min($worst, $slack)}]
    set cx0 1e9; set cy0 1e9; set cx1 -1e9; set cy1 -1e9
    set inside 0
    set total 0
    foreach name [lsort -unique $cells] {
        set cell [$block findInst $name]
        if {$cell eq "NULL" || [[$cell getMaster] isBlock]} continue
        lassign [$cell getLocation] x y
        set x [um $x]
        set y [um $y]
        set cx0 [expr {min($cx0, $x)}]; set cy0 [expr {min($cy0, $y)}]
        set cx1 [expr {max($cx1, $x)}]; set cy1 [expr {max($cy1, $y)}]
        incr total
        # In the pin channel: within the bank's x span and at most 120 um past its data edge
        if {$x >= $x0 && $x <= $x1 && (($down && $y < $y0 && $y > $y0 - 120) || (!$down && $y > $y1 && $y < $y1 + 120))} { incr inside }
    }
    puts $report [format "%-8s %-6s %9.3f  %7.1f %7.1f            %7.1f-%-7.1f %7.1f-%-7.1f %d of %d" \
        bank_$index $orient $slack $x0 $y0 $cx0 $cx1 $cy0 $cy1 $inside $total]
}
puts $report [format "worst_half_cycle_slack_ns %.3f" $worst]
close $report
puts "half cycle: worst slack [format %.3f $worst] ns, wrote $build/$stage.half_cycle.rpt"
