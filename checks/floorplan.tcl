#!/usr/bin/env tclsh
# Floorplan and scan targets

# Usage: tclsh checks/floorplan.tcl CONFIGURATION.toml FLOORPLAN.def PLACED.def CHAINS.rpt
# Each configuration's own targets are held: steppings A and B fill their core to 45% with release 1.0's channels,
# and the dies of steppings C, D and E stay under the die-area goal of their locked limits, with every channel at
# least as wide as its floorplan derived (the least_um line of the floorplan's report beside FLOORPLAN.def). The
# die-area goal is read from the limits that the configuration includes, so a configuration without one fails.
if {[llength $argv] != 4} { puts "usage: tclsh checks/floorplan.tcl CONFIGURATION.toml FLOORPLAN.def PLACED.def CHAINS.rpt"; exit 2 }
lassign $argv configuration floorplan_def placed_def chain_report
set failures 0
set checks 0
proc result {ok text} {
    incr ::checks
    puts "[expr {$ok ? "pass" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }
proc slurp {file} {
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

# Targets of the configuration
# The outline targets by configuration name: a utilization with its tolerance and release 1.0's fixed channels, or
# the channels that the floorplan derived.
set outline_targets {
    ofdm_ilv   {utilization 45.0 channels fixed}
    ofdm_ilv_b {utilization 45.0 channels fixed}
    ofdm_ilv_c {utilization {} channels derived}
    ofdm_ilv_d {utilization {} channels derived}
    ofdm_ilv_e {utilization {} channels derived}
    ofdm_ilv_f {utilization {} channels derived}
}
set config_text [slurp $configuration]
set top_level [lindex [regexp -inline {^[^\[]*} $config_text] 0]
if {![regexp -line {^name = "([^"]+)"} $top_level -> config_name]} { set config_name [file rootname [file tail $configuration]] }
if {![dict exists $outline_targets $config_name]} { puts "FAIL no outline targets for configuration $config_name"; exit 1 }
set targets [dict get $outline_targets $config_name]
set die_goal ""
if {[regexp {include = \[([^\]]*)\]} $config_text -> included]} {
    foreach file [regexp -all -inline {"[^"]+"} $included] {
        set file [string trim $file \"]
        if {![file readable $file]} { puts "FAIL $configuration includes $file, which cannot be read"; exit 1 }
        set text [slurp $file]
        if {[regexp {figure = "die_area_um2"\s*\n(?:[^\[]*\n)?max = ([0-9.]+)} $text -> goal]} { set die_goal $goal }
    }
}
puts "floorplan check: configuration $config_name, targets $targets, die-area goal [expr {$die_goal eq "" ? "none" : $die_goal}] um2"

# Read a DEF into dictionaries
# Only what the checks need: die, rows, components, pins with their layers, blockages and net connections.
proc read_def {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set def [dict create components {} pins {} blockages {} nets {} rows {}]
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    dict set def units $units
    regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
    dict set def die [list $x0 $y0 $x1 $y1]
    foreach {- x y count step} [regexp -all -inline {\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
        dict lappend def rows [list $x $y [expr {$x + $count * $step}]]
    }
    set section ""
    set statement ""
    foreach line [split $text \n] {
        if {[regexp {^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) } $line -> section]} continue
        if {[regexp {^END } $line]} { set section ""; continue }
        if {$section eq ""} continue
        append statement " " [string trim $line]
        if {[string index [string trim $line] end] ne ";"} continue
        set words [string trim $statement]
        set statement ""
        switch $section {
            COMPONENTS {
                if {[regexp {^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $words -> name master x y orient]} {
                    dict set def components $name [list $master $x $y $orient]
                } elseif {[regexp {^- (\S+) (\S+)} $words -> name master]} {
                    dict set def components $name [list $master {} {} {}]
                }
            }
            PINS {
                if {[regexp {^- (\S+) .*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $words -> name layer x y]} {
                    dict set def pins $name [list $layer $x $y]
                } elseif {[regexp {^- (\S+) .*\+ LAYER (\S+)} $words -> name layer]} {
                    dict set def pins $name [list $layer {} {}]
                }
            }
            BLOCKAGES {
                if {[regexp {^- PLACEMENT( \+ SOFT)?.* RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $words -> soft x0 y0 x1 y1]} {
                    dict lappend def blockages [list [expr {$soft ne ""}] $x0 $y0 $x1 $y1]
                }
            }
            NETS {
                if {[regexp {^- (\S+)} $words -> name]} {
                    dict set def nets $name [regexp -all -inline {\( \S+ \S+ \)} $words]
                }
            }
        }
    }
    return $def
}

# Read the cell sizes of the kit
proc read_sizes {files} {
    set sizes {}
    foreach file $files {
        set in [open $file]
        set text [read $in]
        close $in
        foreach line [split $text \n] {
            if {[regexp {^MACRO (\S+)} $line -> name]} continue
            if {[regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} { dict set sizes $name [list $width $height] }
        }
    }
    return $sizes
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sizes [read_sizes [list $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $kit/sky130_sram_macros/lef/$sram_master.lef]]
puts "floorplan check: reading $floorplan_def and $placed_def"
set floorplan [read_def $floorplan_def]
set placed [read_def $placed_def]
set units [dict get $placed units]
proc um {value} { expr {double($value) / $::units} }

# Outline
lassign [dict get $placed die] die_x0 die_y0 die_x1 die_y1
set core_x0 1e12; set core_y0 1e12; set core_x1 0; set core_y1 0
foreach row [dict get $placed rows] {
    lassign $row x y end
    set core_x0 [expr {min($core_x0, $x)}]
    set core_y0 [expr {min($core_y0, $y)}]
    set core_x1 [expr {max($core_x1, $end)}]
    set core_y1 [expr {max($core_y1, $y + 2720)}]
}
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
result [near [expr {$core_width / $core_height}] 1.5 0.02] [format "core outline %.1f x %.1f um is 3:2" $core_width $core_height]
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
set die_area [expr {$die_width * $die_height}]
result [near [expr {$die_width / $die_height}] 1.5 0.02] [format "die %.2f x %.2f um is 3:2" $die_width $die_height]
result [expr {$die_goal ne "" && $die_area <= $die_goal}] [format "die area %.0f um2 is within the goal of %s um2" $die_area \
    [expr {$die_goal eq "" ? "(none)" : $die_goal}]]

# Utilization at the floorplan
# Cells and macros over the core, taps left out, as the floorplan derived it; scan flops add a little.
set area 0.0
dict for {name component} [dict get $floorplan components] {
    set master [lindex $component 0]
    if {[string match *tapvpwrvgnd* $master]} continue
    lassign [dict get $sizes $master] width height
    set area [expr {$area + $width * $height}]
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
set utilization_target [dict get $targets utilization]
if {$utilization_target ne ""} {
    result [near $utilization $utilization_target 1.5] [format "utilization at the floorplan %.1f%% is near %.0f%%" $utilization $utilization_target]
} else {
    puts [format "note utilization at the floorplan %.1f%% follows from the outline; it has no target" $utilization]
}

# Least channel widths that the floorplan derived
set least {}
if {[dict get $targets channels] eq "derived"} {
    set report [file rootname $floorplan_def].rpt
    set text [expr {[file readable $report] ? [slurp $report] : ""}]
    if {[regexp -line {^least_um (.*)$} $text -> values]} { set least $values }
    result [expr {[dict size $least] == 6}] "the floorplan report $report gives six least channel widths"
}

# Macros
lassign [dict get $sizes $sram_master] macro_width macro_height
set banks {}
set buffers {}
dict for {name component} [dict get $placed components] {
    lassign $component master x y orient
    if {$master ne $sram_master} continue
    set entry [list [um $x] [um $y] $orient $name]
    if {[regexp {u_bank_(\d+)} $name -> index]} { dict set banks $index $entry }
    if {[regexp {u_freq_interleaver.*u_buffer_(\d+)} $name -> index]} { dict set buffers $index $entry }
}
result [expr {[dict size $banks] == 8 && [dict size $buffers] == 2}] "eight delay banks and two interleaver buffers"

# Bank columns, top to bottom
# The left column is mirrored so that every pin cluster faces the scheduler channel. DEF writes MY as FN, MX as FS
# and R180 as S.
set columns {left {FN S FN S} right {N FS N FS}}
set column_x {}
foreach side {left right} {
    set members [lsort -real -decreasing -index 1 [lmap index [dict keys $banks] {
        set entry [dict get $banks $index]
        expr {[lindex [lsort -real [lmap other [dict values $banks] { lindex $other 0 }]] 0] == [lindex $entry 0] ^ ($side eq "right") ? $entry : [continue]}
    }]]
    result [expr {[llength $members] == 4}] "$side column holds four banks"
    if {[llength $members] != 4} continue
    set xs [lsort -unique [lmap entry $members { lindex $entry 0 }]]
    result [expr {[llength $xs] == 1}] "$side column banks share x [join $xs {, }]"
    dict set column_x $side [lindex $xs 0]
    foreach entry $members expected [dict get $columns $side] {
        result [expr {[lindex $entry 2] eq $expected}] "[lindex $entry 3] is $expected"
    }
    set gaps {}
    foreach upper [lrange $members 0 2] lower [lrange $members 1 3] {
        lappend gaps [expr {[lindex $upper 1] - [lindex $lower 1] - $macro_height}]
    }
    lassign $gaps upper_pins tie lower_pins
    if {[dict get $targets channels] eq "fixed"} {
        result [expr {$upper_pins >= 150 && $upper_pins <= 250 && $lower_pins >= 150 && $lower_pins <= 250}] \
            [format "$side pin channels %.1f and %.1f um are about 200 um" $upper_pins $lower_pins]
        result [expr {$tie >= 60}] [format "$side tie channel %.1f um is 60 um or more" $tie]
    } elseif {[dict size $least] == 6} {
        set pin_least [dict get $least pin]
        set tie_least [dict get $least tie]
        result [expr {min($upper_pins, $lower_pins) >= $pin_least - 0.005}] \
            [format "$side pin channels %.1f and %.1f um are at least the derived %.1f um" $upper_pins $lower_pins $pin_least]
        result [expr {$tie >= $tie_least - 0.005}] [format "$side tie channel %.1f um is at least the derived %.1f um" $tie $tie_least]
    }
    set top [expr {[lindex $members 0 1] + $macro_height}]
    set bottom [lindex $members 3 1]
    result [expr {[um $core_y1] - $top < 14 && $bottom - [um $core_y0] < 14}] "$side column leaves no rows under 14 um at the core edges"
}
if {[dict size $column_x] == 2} {
    set input_strip [expr {[dict get $column_x left] - [um $core_x0]}]
    set channel [expr {[dict get $column_x right] - [dict get $column_x left] - $macro_width}]
    if {[dict get $targets channels] eq "fixed"} {
        result [near $input_strip 200 20] [format "input strip %.1f um is about 200 um" $input_strip]
        result [near $channel 480 20] [format "scheduler channel %.1f um is about 480 um" $channel]
    } elseif {[dict size $least] == 6} {
        result [expr {$input_strip >= [dict get $least input] - 0.005}] \
            [format "input strip %.1f um is at least the derived %.1f um" $input_strip [dict get $least input]]
        result [expr {$channel >= [dict get $least scheduler] - 0.005}] \
            [format "scheduler channel %.1f um is at least the derived %.1f um" $channel [dict get $least scheduler]]
    }
}

# Frequency-interleaver buffers
if {[dict size $buffers] == 2 && [dict size $column_x] == 2} {
    set pair [lsort -real -decreasing -index 1 [dict values $buffers]]
    lassign $pair upper lower
    result [expr {[lindex $upper 2] eq "N" && [lindex $lower 2] eq "FS"}] "interleaver buffers face each other (N above FS)"
    result [expr {[lindex $upper 0] > [dict get $column_x right] + $macro_width}] "interleaver buffers stand east of the right column"
    if {[dict get $targets channels] eq "derived" && [dict size $least] == 6} {
        set interleaver [expr {[lindex $upper 0] - [dict get $column_x right] - $macro_width}]
        set output [expr {[um $core_x1] - [lindex $upper 0] - $macro_width}]
        result [expr {$interleaver >= [dict get $least interleaver] - 0.005}] \
            [format "interleaver channel %.1f um is at least the derived %.1f um" $interleaver [dict get $least interleaver]]
        result [expr {$output >= [dict get $least output] - 0.005}] \
            [format "output strip %.1f um is at least the derived %.1f um" $output [dict get $least output]]
    }
    set middle [expr {([lindex $upper 1] + [lindex $lower 1] + $macro_height) / 2}]
    result [near $middle [um [expr {($core_y0 + $core_y1) / 2}]] 10] [format "interleaver pair is centred at mid-height (%.1f um)" $middle]
}

# Keep-outs
# Every macro has a hard blockage 10 um round it, the tie channels are soft blockages, and no cell stands within the
# halo.
set hard [lmap box [dict get $placed blockages] { expr {[lindex $box 0] ? [continue] : [lrange $box 1 end]} }]
set soft [lmap box [dict get $placed blockages] { expr {[lindex $box 0] ? [lrange $box 1 end] : [continue]} }]
set halos 0
set macro_boxes {}
foreach entry [concat [dict values $banks] [dict values $buffers]] {
    lassign $entry x y
    set box [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
    lappend macro_boxes $box
    foreach blockage $hard {
        lassign [lmap value $blockage { um $value }] x0 y0 x1 y1
        set covers [expr {$x0 <= $x && $y0 <= $y && $x1 >= [lindex $box 2] && $y1 >= [lindex $box 3]}]
        set wide [expr {($x - $x0 >= 9.99 || $x0 <= [um $core_x0]) && ($y - $y0 >= 9.99 || $y0 <= [um $core_y0])}]
        if {$covers && $wide} { incr halos; break }
    }
}
result [expr {$halos == 10}] "$halos of 10 macros have a 10 um hard keep-out"
result [expr {[llength $soft] >= 2}] "[llength $soft] soft blockages cover the tie channels and channel mouths"
set intruders 0
dict for {name component} [dict get $placed components] {
    lassign $component master x y
    if {$master eq $sram_master || $x eq "" || [string match *tapvpwrvgnd* $master]} continue
    lassign [dict get $sizes $master] width height
    set cx [expr {[um $x] + $width / 2}]
    set cy [expr {[um $y] + $height / 2}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 - 9.5 && $cx < $x1 + 9.5 && $cy > $y0 - 9.5 && $cy < $y1 + 9.5} { incr intruders; break }
    }
}
result [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# Pin sides and layers
set sides {
    west  {^in_}
    east  {^out_}
    north {^(apb_|irq$|pclk$|preset_n$)}
    south {^(scan_|clk$|rst_n$)}
}
set wrong {}
set layers {}
dict for {name pin} [dict get $placed pins] {
    lassign $pin layer x y
    if {$name in {VPWR VGND}} {
        result [expr {$layer eq "met5"}] "supply pin $name is on met5"
        continue
    }
    dict incr layers $layer
    set side [expr {$x eq "" ? "none" : $x <= $die_x0 + 1000 ? "west" : $x >= $die_x1 - 1000 ? "east" : $y >= $die_y1 - 1000 ? "north" : $y <= $die_y0 + 1000 ? "south" : "inside"}]
    set expected ""
    dict for {edge pattern} $sides { if {[regexp $pattern $name]} { set expected $edge } }
    if {$side ne $expected} { lappend wrong "$name ($side, not $expected)" }
}
result [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
result [expr {[lsort [dict keys $layers]] eq {met2 met3}}] "signal pins on [lsort [dict keys $layers]] only"

# Routing layers of the flow
set in [open flow/setup.tcl]
set setup [read $in]
close $in
result [regexp {set_routing_layers -signal met1-met4 -clock met3-met4} $setup] "the flow routes signals and clocks on met1 to met4"

# Scan chains
# Eight chains, each on one clock, lengths within 10% on a clock, and no chain that ends on a flop whose output
# feeds only the data pin of one other flop, as a synchronizer's first stage does.
set chains {}
if {[file readable $chain_report]} {
    set in [open $chain_report]
    foreach line [split [read $in] \n] {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)} $line -> index clock length first last]} {
            dict set chains $index [list $clock $length $first $last]
        }
    }
    close $in
}
result [expr {[dict size $chains] == 8}] "[dict size $chains] scan chains stitched"
set by_clock {}
dict for {index chain} $chains { dict lappend by_clock [lindex $chain 0] [lindex $chain 1] }
dict for {clock lengths} $by_clock {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {$longest <= 1.1 * $shortest}] "chains on $clock have lengths $lengths, within 10%"
}
set nets [dict get $placed nets]
set loads {}
dict for {net pins} $nets {
    foreach pin $pins {
        lassign $pin - inst term
        if {$term eq "D"} { dict set loads $net [expr {[dict exists $loads $net] ? [dict get $loads $net] + 1 : 1}] }
    }
}
dict for {index chain} $chains {
    set out "scan_out\[$index\]"
    set feeding ""
    dict for {net pins} $nets {
        if {[lsearch -exact $pins "( PIN $out )"] >= 0} { set feeding $net; break }
    }
    result [expr {$feeding ne ""}] "scan_out\[$index\] is wired"
    if {$feeding eq ""} continue
    set others [lsearch -all -inline -not -exact [dict get $nets $feeding] "( PIN $out )"]
    set data [expr {[dict exists $loads $feeding] ? [dict get $loads $feeding] : 0}]
    result [expr {!($data == 1 && [llength $others] == 2)}] "chain $index does not end on a first synchronizer stage"
}

puts "floorplan check: $checks checks, $failures failed"
if {$failures} { exit 1 }
