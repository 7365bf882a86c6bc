# Scan insertion

# Swap the flops for their scan twins
# Every flop with a twin takes it under its own name, its scan enable on scan_en. The scan data pins stay free for
# the stitching after the first placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} { error "swap_scan_flops: no net scan_en" }
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $name]} {
            if {[regexp {__(df|edf)} $name]} { lappend left [$inst getName] }
            continue
        }
        set inst [replace_master $inst [$db findMaster [dict get $::scan_twins $name]]]
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    if {[llength $left]} { error "swap_scan_flops: flops without a scan twin: [lrange $left 0 9]" }
    puts "scan: swapped $swapped flops"
}

# Replace an instance's master under the same name
# The database swaps masters only between cells with the same pins, so the flop is made anew and its pins joined again.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    return $inst
}

# Clock port behind a clock pin
# The trace passes clock gates and buffers to the port; before the tree there are no others.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} { if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin]; break } }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Scan flops of each clock, in strings
# A flop whose output feeds only the data pin of one other flop is followed by that flop in its chain, so that no
# synchronizer stage feeds anything but the next stage and no chain ends on a first stage.
proc scan_strings {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        dict set flops [$inst getName] $inst
    }
    set next {}
    set has_previous {}
    dict for {name inst} $flops {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
        set load [lindex $loads 0]
        set target [[$load getInst] getName]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $flops $target] && $target ne $name} {
            dict set next $name $target
            dict set has_previous $target 1
        }
    }
    set strings {}
    dict for {name inst} $flops {
        if {[dict exists $has_previous $name]} continue
        set string [list $name]
        while {[dict exists $next [lindex $string end]]} {
            set following [dict get $next [lindex $string end]]
            if {$following in $string} break
            lappend string $following
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq ""} { error "scan_strings: no clock port behind $name" }
        dict lappend strings $source $string
    }
    return [list $flops $strings]
}

# Stitch the chains by location
# Chains 0 to 5 take the clk flops and 6 and 7 the pclk flops. Each clock's flops are cut into equal vertical
# stripes, one a chain, and each stripe is walked in rows of 100 um, turning at each end.
proc stitch_scan_chains {report_file} {
    set block [ord::get_db_block]
    lassign [scan_strings] flops strings
    set chains {clk {0 1 2 3 4 5} pclk {6 7}}
    if {[lsort [dict keys $strings]] ne [lsort [dict keys $chains]]} {
        error "stitch_scan_chains: flops on clocks [dict keys $strings], expected [dict keys $chains]"
    }
    set report [open $report_file w]
    dict for {clock indexes} $chains {
        set units {}
        set total 0
        foreach string [dict get $strings $clock] {
            lassign [[dict get $flops [lindex $string 0]] getLocation] x y
            lappend units [list $x $y $string]
            incr total [llength $string]
        }
        set units [lsort -integer -index 0 $units]
        set share [expr {double($total) / [llength $indexes]}]
        set count 0
        set stripes {}
        foreach unit $units {
            set stripe [expr {min([llength $indexes] - 1, int(($count + [llength [lindex $unit 2]] / 2.0) / $share))}]
            dict lappend stripes $stripe $unit
            incr count [llength [lindex $unit 2]]
        }
        set row_pitch [ord::microns_to_dbu 100]
        foreach stripe [lsort -integer [dict keys $stripes]] {
            set ordered {}
            foreach unit [dict get $stripes $stripe] {
                lassign $unit x y string
                set row [expr {$y / $row_pitch}]
                lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $string]
            }
            set ordered [lsort -integer -index 1 $ordered]
            set ordered [lsort -integer -index 0 $ordered]
            set chain [lindex $indexes $stripe]
            set names [concat {*}[lmap unit $ordered { lindex $unit 2 }]]
            connect_chain $chain $names $flops
            puts $report "chain $chain clock $clock length [llength $names] first [lindex $names 0] last [lindex $names end]"
            puts "scan: chain $chain on $clock, [llength $names] flops"
        }
    }
    close $report
}

# Wire one chain from its scan_in to its scan_out
proc connect_chain {chain names flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "connect_chain: no scan_in or scan_out $chain" }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach name $names {
        set inst [dict get $flops $name]
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan_q"]
            $q connect $net
        }
    }

    # Move scan_out off its tie cell
    set old [$output getNet]
    $output connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                set wired 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { incr wired }
                }
                if {[[$tie getMaster] getName] eq $::tie_cell && $wired == 1} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $old
        }
    }
}
