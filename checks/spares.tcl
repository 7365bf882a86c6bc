#!/usr/bin/env tclsh
# Spare cell check

# Usage: tclsh checks/spares.tcl LAYOUT.def [MINIMUM_PERCENT]
lassign $argv def_file minimum
if {$minimum eq ""} { set minimum 2.0 }
set failures 0
set checks 0
proc result {ok text} {
    incr ::checks
    puts "[expr {$ok ? "pass" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

# Read the cell sizes of the kit
set lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set in [open $lef]
set sizes {}
foreach line [split [read $in] \n] {
    if {[regexp {^MACRO (\S+)} $line -> name]} continue
    if {[regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} { dict set sizes $name [expr {$width * $height}] }
}
close $in

# Read the components and the pins of each net
# The file is read line by line, and routing lines are skipped, because a routed DEF is large.
puts "spare check: reading $def_file"
set in [open $def_file]
set masters {}
set pin_net {}
set section ""
set net ""
while {[gets $in line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) \d+ ;} $line -> section]} continue
    if {[regexp {^END (COMPONENTS|NETS)} $line]} { set section ""; continue }
    switch $section {
        COMPONENTS {
            if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} { dict set masters $name $master }
        }
        NETS {
            set line [string trim $line]
            if {[regexp {^- (\S+)(.*)} $line -> net line]} {
            } elseif {[string index $line 0] ne "("} {
                continue
            }
            regsub {\+ .*} $line {} line
            foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] { dict set pin_net $inst/$pin $net }
        }
    }
}
close $in
if {![dict size $masters] || ![dict size $pin_net]} { error "spare check: no components or nets in $def_file" }

# Measure the share
# Standard-cell area counts every placed cell but taps, fill and the macros. Spare area counts the spare gates and
# flops, not their tie cells.
set cell_area 0.0
set spare_area 0.0
set groups {}
dict for {name master} $masters {
    if {![dict exists $sizes $master]} continue
    if {[regexp {__(tapvpwrvgnd|fill|decap)_} $master]} continue
    set area [dict get $sizes $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_(.+)_([a-z0-9]+)_(\d+)$} $name -> group kind number]} continue
    if {$master eq "sky130_fd_sc_hd__conb_1"} continue
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $master
}
set share [expr {100 * $spare_area / $cell_area}]
result [expr {$share >= $minimum}] [format "spare area %.0f um2 is %.2f%% of %.0f um2 of cells, at least %.1f%%" \
    $spare_area $share $cell_area $minimum]

# Compare the clusters
set clusters [dict filter $groups key x*]
set contents [lsort -unique [lmap {group list} $clusters { lsort $list }]]
result [expr {[dict size $clusters] > 0 && [llength $contents] == 1}] \
    "[dict size $clusters] clusters, [llength $contents] kinds of content"
foreach group {reserved_core reserved_apb} {
    set flops [expr {[dict exists $groups $group] ? [llength [lsearch -all [dict get $groups $group] *sdfrtp*]] : 0}]
    result [expr {$flops >= 4}] "$group holds $flops spare flops"
}

# Check the connections of every spare
# Inputs sit on their group's tie net, except each flop's clock, reset, scan enable and scan data.
set loose {}
set flops 0
dict for {name master} $masters {
    if {![regexp {^spare_(.+)_([a-z0-9]+)_(\d+)$} $name -> group kind]} continue
    if {$master eq "sky130_fd_sc_hd__conb_1"} continue
    set pins [dict keys [dict filter $pin_net key $name/*]]
    if {$kind eq "flop"} {
        incr flops
        foreach pin {CLK RESET_B SCE SCD D} {
            if {![dict exists $pin_net $name/$pin]} { lappend loose $name/$pin }
        }
        if {[dict exists $pin_net $name/D] && [dict get $pin_net $name/D] ne "spare_${group}_low"} { lappend loose $name/D }
        continue
    }
    if {![llength $pins]} { lappend loose $name }
    foreach pin $pins {
        set net [dict get $pin_net $pin]
        if {[lindex [split $pin /] end] ni {X Y} && $net ne "spare_${group}_low"} { lappend loose $pin }
    }
}
result [expr {$flops > 0 && ![llength $loose]}] "$flops spare flops clocked, reset, stitched and tied, gates tied, [llength $loose] loose [lrange $loose 0 4]"

puts "spare check: $checks checks, $failures failed"
if {$failures} { exit 1 }
