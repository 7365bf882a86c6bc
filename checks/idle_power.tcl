# Idle against full-load cell power

# Run in the layout tool from the repository root with POWER_DATABASE (a routed database), POWER_LOAD_VCD and
# POWER_IDLE_VCD (the two windows of one workload run), POWER_SCOPE (the block's scope in them), POWER_SPEF (written
# here), POWER_REPORT and POWER_LIMIT_PCT in the environment.
source flow/setup.tcl
set ::clock_tree_built 1
foreach name {POWER_DATABASE POWER_LOAD_VCD POWER_IDLE_VCD POWER_SCOPE POWER_SPEF POWER_REPORT POWER_LIMIT_PCT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "idle power: $name is not set" }
}
foreach name {POWER_DATABASE POWER_LOAD_VCD POWER_IDLE_VCD} {
    if {![file readable $::env($name)]} { error "idle power: cannot read $::env($name)" }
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
read_sdc constraints/func.sdc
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

# Check that both windows name the same signals
# A read of activity adds to what an earlier read left, so the idle window replaces every pin of the load window
# only when both declare the same signals.
if {[dump_header $::env(POWER_LOAD_VCD)] ne [dump_header $::env(POWER_IDLE_VCD)]} {
    error "idle power: the two windows declare different signals"
}

set load [window_power load $::env(POWER_LOAD_VCD)]
set idle [window_power idle $::env(POWER_IDLE_VCD)]
if {[dict get $load pins] != [dict get $idle pins]} { error "idle power: the windows annotate different pins" }
if {[dict get $load cells] <= 0} { error "idle power: no cell power under load" }
set ratio [expr {100.0 * [dict get $idle cells] / [dict get $load cells]}]

# Write the figures
set report [open $::env(POWER_REPORT) w]
puts $report "corner $cells"
foreach {name figures} [list load $load idle $idle] {
    foreach key {cells clock sequential combinational macro} {
        puts $report [format "%s_%s_mw %.4f" $name $key [dict get $figures $key]]
    }
}
puts $report [format "idle_pct %.2f" $ratio]
puts $report [format "limit_pct %.2f" $limit]
close $report

# Judge the ratio
if {$ratio >= $limit} {
    puts [format "FAIL idle power %.1f%% of full-load cell power, limit %.1f%%" $ratio $limit]
    exit 1
}
puts [format "pass idle power %.1f%% of full-load cell power, limit %.1f%%" $ratio $limit]
