# Clock tree skew and insertion

# Run in the layout tool from the repository root, with CHECK_STAGE (a saved stage), CHECK_SKEW_NS and
# CHECK_INSERTION_NS in the environment. CHECK_PARASITICS is placement (the default), global_routing or a SPEF
# of the slow corner. With FLOW_CORNER set, only that corner is loaded and the SPEF is read as that corner's.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(CHECK_STAGE)
read_constraints
set skew_limit $::env(CHECK_SKEW_NS)
set insertion_limit $::env(CHECK_INSERTION_NS)
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "placement"}]
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef -corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}] $parasitics }
}
puts "clock tree: $::env(CHECK_STAGE), parasitics from $parasitics"
if {[info exists ::env(FLOW_CORNER)]} { puts "clock tree: corner $::env(FLOW_CORNER) alone" }

# Measure every sink of each clock
# Sinks are the clock pins of flops and SRAMs. Clock gates are part of the tree, and each SRAM's port 1 clock is
# tied low in its wrapper, so those pins are left out. A pin's latest arrival over all corners is the one of the
# slow corner, where every cell is slowest.
set failures 0
foreach clock {clk pclk} {
    set arrivals {}
    set macros 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match *dlclkp* $cell]} continue
        if {[string match sky130_sram_* $cell]} {
            if {[get_property $pin name] ne "clk0"} continue
            incr macros
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} { error "clock tree: no arrival at [get_full_name $pin]" }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] < 100} { error "clock tree: only [llength $arrivals] sinks on $clock" }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "clock tree: %s has %d sinks, %d of them SRAM clock pins" $clock [llength $arrivals] $macros]
    puts [format "clock tree: %s earliest %.3f ns at %s" $clock $earliest $earliest_pin]
    puts [format "clock tree: %s latest %.3f ns at %s" $clock $latest $latest_pin]
    foreach {name value limit} [list skew $skew $skew_limit insertion $latest $insertion_limit] {
        set ok [expr {$value <= $limit}]
        puts [format "%s %s %s %.3f ns, limit %.3f ns" [expr {$ok ? "pass" : "FAIL"}] $clock $name $value $limit]
        if {!$ok} { incr failures }
    }
}

if {$failures} {
    puts "clock tree: $failures failed"
    exit 1
}
puts "clock tree: all passed"
