# Reports of the routed ofdm_ilv

source flow/setup.tcl
set ::clock_tree_built 1
load_stage final
read_constraints

# Extract each corner with its own rules
# The database is not written again, so the router's patches stay in final.odb.
foreach {corner cells rules} $corners {
    extract_parasitics -ext_model_file $rc_rules.$rules.calibre
    write_spef $build/final.$corner.spef
}
foreach {corner cells rules} $corners {
    read_spef -corner $corner $build/final.$corner.spef
}

# Report timing at both corners
set report $build/final.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
report_clock_skew -scenes slow >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary final

# Add the wire length of the signal nets
set length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr length [[$net getWire] getLength]
}
set summary [open $build/final.rpt a]
puts $summary "wire_length_um [format %.0f [ord::dbu_to_microns $length]]"
close $summary
report_design_area
