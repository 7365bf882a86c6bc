# Idle against full-load cell power

# Run in the layout tool from the repository root with POWER_DATABASE (a routed database), POWER_LOAD_VCD (the
# full-load window of a workload run), POWER_IDLE_VCDS (each idle state's name and window, of the same run),
# POWER_SCOPE (the block's scope in them), POWER_SPEF (written here), POWER_REPORT and POWER_LIMIT_PCT in the
# environment.
source flow/setup.tcl
set ::clock_tree_built 1
foreach name {POWER_DATABASE POWER_LOAD_VCD POWER_IDLE_VCDS POWER_SCOPE POWER_SPEF POWER_REPORT POWER_LIMIT_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "idle power: $name is not set" }
}
set states $::env(POWER_IDLE_VCDS)
if {[llength $states] % 2 != 0} { error "idle power: POWER_IDLE_VCDS is not a list of names and windows" }
if {[llength [lsort -unique [dict keys $states]]] != [llength $states] / 2} {
    error "idle power: POWER_IDLE_VCDS names a state twice"
}
foreach path [list $::env(POWER_DATABASE) $::env(POWER_LOAD_VCD) {*}[dict values $states]] {
    if {![file readable $path]} { error "idle power: cannot read $path" }
}
set limit $::env(POWER_LIMIT_PCT)
if {![string is double -strict $limit] || $limit <= 0} { error "idle power: limit $limit is not a percentage" }

# Design at the typical corner
# Power is taken at the typical corner, as the sign-off command takes it by default, with the SRAM's typical view.
set scene_name typical
foreach {corner corner_cells corner_rules} $corners {
    if {$corner eq $scene_name} { lassign [list $corner_cells $corner_rules] cells rules }
}
if {![info exists cells]} { error "idle power: the flow has no $scene_name corner" }
read_db $::env(POWER_DATABASE)
read_sdc $::constraints/func.sdc
puts "idle power: $::env(POWER_DATABASE) at $scene_name $cells, functional constraints"

# Extract the routed wires with the corner's rules
extract_parasitics -ext_model_file $rc_rules.$rules.calibre
write_spef $::env(POWER_SPEF)
read_spef -corner $scene_name $::env(POWER_SPEF)
puts "idle power: parasitics extracted with the $rules rules into $::env(POWER_SPEF)"
set scene [sta::find_scene $scene_name]

# Pins that take their activity from the simulation
proc annotation {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated]
        || ![regexp -line {^unannotated\s+(\d+)$} $text -> missing]} {
        error "idle power: unparsed activity annotation: $text"
    }
    return [list $annotated $missing]
}

# Power of one window in mW
# The groups are those of report_power. Macro is the ten SRAMs, which are left out of the cell power.
proc window_power {name dump} {
    global scene
    read_vcd -scope $::env(POWER_SCOPE) $dump
    lassign [annotation] annotated missing
    if {$annotated == 0 || $missing != 0} {
        error "idle power: $name has $annotated pins from the simulation and $missing without"
    }
    set figures [dict create pins $annotated]

    # Sum the groups
    set result [sta::design_power $scene]
    if {[llength $result] != 24} { error "idle power: unparsed power result: $result" }
    foreach {group first} {total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
        set value [lindex $result [expr {$first + 3}]]
        if {![string is double -strict $value]} { error "idle power: no $group power in $name" }
        dict set figures $group [expr {$value * 1e3}]
    }
    dict set figures cells [expr {[dict get $figures total] - [dict get $figures macro] - [dict get $figures pad]}]
    puts [format "idle power: %s %.3f mW of cells (clock %.3f, sequential %.3f, combinational %.3f),\
        SRAMs %.3f mW left out, %d pins from the simulation" $name [dict get $figures cells] \
        [dict get $figures clock] [dict get $figures sequential] [dict get $figures combinational] \
        [dict get $figures macro] $annotated]
    return $figures
}

# Definitions of a dump, up to their end
proc dump_header {path} {
    set in [open $path]
    set header {}
    while {[gets $in line] >= 0} {
        append header $line \n
        if {[string match {*$enddefinitions*} $line]} break
    }
    close $in
    return $header
}

# Check that every window names the same signals
# A read of activity adds to what an earlier read left, so a window replaces every pin of the one before only when
# both declare the same signals.
set load_header [dump_header $::env(POWER_LOAD_VCD)]
dict for {state path} $states {
    if {[dump_header $path] ne $load_header} {
        error "idle power: the $state window and the full-load window declare different signals"
    }
}

set load [window_power load $::env(POWER_LOAD_VCD)]
if {[dict get $load cells] <= 0} { error "idle power: no cell power under load" }
set results {}
dict for {state path} $states {
    set figures [window_power $state $path]
    if {[dict get $figures pins] != [dict get $load pins]} {
        error "idle power: the $state window annotates other pins than the full-load window"
    }
    dict set figures pct [expr {100.0 * [dict get $figures cells] / [dict get $load cells]}]
    dict set results $state $figures
}

# Write the figures
set report [open $::env(POWER_REPORT) w]
puts $report "corner $cells"
foreach {name figures} [list load $load {*}$results] {
    foreach key {cells clock sequential combinational macro} {
        puts $report [format "%s_%s_mw %.4f" $name $key [dict get $figures $key]]
    }
    if {$name ne "load"} { puts $report [format "%s_pct %.2f" $name [dict get $figures pct]] }
}
puts $report [format "limit_pct %.2f" $limit]
close $report

# Judge every state
set failed 0
dict for {state figures} $results {
    set ratio [dict get $figures pct]
    if {$ratio >= $limit} {
        puts [format "FAIL idle power %s %.1f%% of full-load cell power, limit %.1f%%" $state $ratio $limit]
        set failed 1
    } else {
        puts [format "pass idle power %s %.1f%% of full-load cell power, limit %.1f%%" $state $ratio $limit]
    }
}
if {$failed} { exit 1 }
