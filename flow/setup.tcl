# Layout setup

# Run settings
set design ofdm_ilv
set build $::env(FLOW_BUILD)
set pdk $::env(PDK_ROOT)/sky130A
source flow/cells.tcl
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Kit files
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk/libs.ref/sky130_sram_macros
set sram_lef $::env(FLOW_SRAM_ABSTRACT)
set tracks_file $pdk/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set rc_rules $pdk/libs.tech/openlane/rules.openrcx.sky130A

# Technology and cell LEFs that sign-off reads
set tech_lef $::env(FLOW_TECH_LEF)
set cell_lef $::env(FLOW_CELL_LEF)
foreach file [list $tech_lef $cell_lef] {
    if {![file exists $file]} { error "setup: no LEF $file" }
}

# Corners
# Each corner takes its cells' Liberty, the extraction rules that go with it and the SRAM's typical view, which is
# the only one the kit has.
set corners {
    slow    ss_100C_1v60 max
    fast    ff_n40C_1v95 min
    typical tt_025C_1v80 nom
}

# Keep one corner alone where a step names it
# A timing model written with several corners loaded takes the slow corner's clock-to-output at every corner.
if {[info exists ::env(FLOW_CORNER)]} {
    set kept {}
    foreach {corner cells rules} $corners {
        if {$corner eq $::env(FLOW_CORNER)} { set kept [list $corner $cells $rules] }
    }
    if {![llength $kept]} { error "setup: no corner $::env(FLOW_CORNER)" }
    set corners $kept
}
define_corners {*}[lmap {corner cells rules} $corners { set corner }]
foreach {corner cells rules} $corners {
    read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$cells.lib
    read_liberty -corner $corner $::env(FLOW_SRAM_LIB)
}
set_dont_use $dont_use_cells

# Wire values from the extraction rules
# Each metal takes the resistance of its narrowest wire and the capacitance of a wire over the metal below with a
# neighbour on both sides at the layer's pitch, from the rules that sign-off extracts with.
set metals {met1 2 0.34 met2 3 0.46 met3 4 0.68 met4 5 0.92 met5 6 3.40}
proc rule_table {text metal kind} {
    set rows {}
    set pattern "Metal $metal $kind\\nDIST count \\d+ width (\\S+)\\n(.*?)END DIST"
    if {![regexp $pattern $text -> width body]} { error "rule_table: no table 'Metal $metal $kind'" }
    foreach line [split [string trim $body] \n] { lappend rows $line }
    return [list $width $rows]
}
proc set_wire_values {} {
  foreach {corner cells rules} $::corners {
    set in [open $::rc_rules.$rules.calibre]
    set text [read $in]
    close $in
    foreach {layer metal pitch} $::metals {
        lassign [rule_table $text $metal "RESOVER 0"] width rows
        set resistance [lindex $rows 0 3]
        lassign [rule_table $text $metal "OVER [expr {$metal - 1}]"] width rows
        foreach row $rows {
            lassign $row distance coupling fringe
            if {$distance >= $pitch - $width} break
        }
        set capacitance [expr {2 * $coupling + $fringe}]
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layers {met3 met2}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

# Design database
proc load_netlist {netlist} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_verilog $netlist
    link_design $::design
    set_wire_values
}
proc load_stage {name} {
    read_db $::build/$name.odb
    set_wire_values
}

# Constraints
# FLOW_CONSTRAINTS names the folder of a stepping's func.sdc and shift.sdc, constraints/ unless a stepping has its own.
# The flow reads the functional constraints with the scan controls free, so that repair also sees the shift paths.
set constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
proc read_constraints {} {
    read_sdc $::constraints/func.sdc
    unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Routing layers
proc set_layers {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}

# Padding for every legalization
proc pad_cells {} {
    dict for {master sides} $::padded_cells {
        lassign $sides left right
        set_placement_padding -masters $master -left $left -right $right
    }
}

# Stage outputs
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "saved $::build/$name.odb and $name.def"
}

# Stage summary at both corners
proc write_summary {name} {
    set summary [open $::build/$name.rpt w]
    foreach scene {slow fast} {
        puts $summary "${scene}_setup_wns_ns [format %.3f [sta::worst_slack -max -scene $scene]]"
        puts $summary "${scene}_setup_tns_ns [format %.3f [sta::total_negative_slack -max -scene $scene]]"
        puts $summary "${scene}_hold_wns_ns [format %.3f [sta::worst_slack -min -scene $scene]]"
        puts $summary "${scene}_hold_tns_ns [format %.3f [sta::total_negative_slack -min -scene $scene]]"
    }
    puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
    close $summary
}
