# Timing of the changed cells

source flow/setup.tcl
set ::clock_tree_built 1
load_stage final
read_constraints
foreach {corner cells rules} $corners {
    set spef $build/final.$corner.spef
    if {![file exists $spef]} { error "eco report: no $spef, run the extraction first" }
    read_spef -corner $corner $spef
}

# Read the changed cells from the change report
# Each change lists the spares it used, and change a the threshold taps whose inputs it moved.
set in [open $::env(ECO_REPORT)]
set cells {}
foreach line [split [read $in] \n] {
    if {[regexp {^change (\S+) spare (\S+)} $line -> change name]} { lappend cells $change $name }
    if {[regexp {^change (\S+) tap (\S+)} $line -> change name]} { lappend cells $change $name }
}
close $in
if {![llength $cells]} { error "eco report: no changed cells in $::env(ECO_REPORT)" }

# Report the worst path through each cell's output
set report [open $build/eco_paths.rpt w]
set worst {}
foreach {change name} $cells {
    set pins [get_pins -quiet [list $name/X $name/Y $name/Q]]
    if {![llength $pins]} { error "eco report: $name has no output pin in [file tail $build]" }
    set setup [find_timing_paths -through $pins -path_delay max -scenes slow]
    set hold [find_timing_paths -through $pins -path_delay min -scenes fast]
    if {![llength $setup] || ![llength $hold]} { error "eco report: no timed path through $name" }
    set setup_slack [get_property [lindex $setup 0] slack]
    set hold_slack [get_property [lindex $hold 0] slack]
    puts $report [format "%s %-70s setup %.3f ns to %s, hold %.3f ns to %s" $change $name $setup_slack \
        [get_full_name [get_property [lindex $setup 0] endpoint]] $hold_slack \
        [get_full_name [get_property [lindex $hold 0] endpoint]]]
    foreach {kind slack} [list setup $setup_slack hold $hold_slack] {
        if {![dict exists $worst $change $kind] || $slack < [dict get $worst $change $kind]} {
            dict set worst $change $kind $slack
        }
    }
}
close $report
foreach change [dict keys $worst] {
    puts [format "eco report: change %s, worst setup slack %.3f ns at the slow corner, worst hold slack %.3f ns at\
        the fast corner, through its cells" $change [dict get $worst $change setup] [dict get $worst $change hold]]
}
puts "wrote $build/eco_paths.rpt"
