# Flow checks of the placed design

source flow/setup.tcl
set mode $::env(FLOW_MODE)
load_stage 4_place
read_sdc $::constraints/$mode.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set failures 0
proc result {ok text} {
    puts "check [expr {$ok ? "pass" : "FAIL"}] $::mode: $text"
    if {!$ok} { incr ::failures }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# Read the constraint gaps
# Two kinds of warning are expected, each for a reason of the design. The asynchronous resets have no input delay
# because a maximum delay bounds them. Each SRAM's port 1 clock is tied low in its wrapper.
check_setup -verbose > $build/ci_check.$mode.setup.rpt
set in [open $build/ci_check.$mode.setup.rpt]
set kind ""
set found {}
foreach line [split [read $in] \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} continue
    if {[regexp {^\s+(\S+)} $line -> name] && $kind ne ""} { dict lappend found $kind $name }
}
close $in
set allowed {
    {input ports missing set_input_delay} {^(rst_n|preset_n)$}
    {input port missing set_input_delay} {^(rst_n|preset_n)$}
    {unclocked register/latch pins} {u_macro/clk1$}
    {unclocked register/latch pin} {u_macro/clk1$}
}
dict for {kind names} $found {
    set pattern [expr {[dict exists $allowed $kind] ? [dict get $allowed $kind] : {^$}}]
    set unexpected [lsearch -all -inline -not -regexp $names $pattern]
    result [expr {![llength $unexpected]}] "[llength $names] $kind, [llength $unexpected] unexpected [lrange $unexpected 0 4]"
}

# Check the macros
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    result [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] "$name lies inside the die"
    result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        set apart [expr {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1}]
        if {!$apart} { result 0 "$name overlaps $other_name" }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[llength $macros] == 10}] "[llength $macros] macros"
result [expr {![catch {check_placement -report_file_name $build/ci_check.$mode.placement.rpt}]}] "placement is legal"

# Check the supplies
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $expected} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
result [expr {![llength $open]}] "[llength $open] supply pins off their net [lrange $open 0 4]"
foreach net {VPWR VGND} {
    result [expr {![catch {check_power_grid -net $net}]}] "$net grid is connected"
}

if {$failures} {
    puts "check FAIL $mode: $failures failures"
    exit 1
}
puts "check pass $mode: all flow checks"
