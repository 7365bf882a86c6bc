# Endpoints short of the period

source flow/setup.tcl
set stage $::env(ENDPOINT_STAGE)
set limit $::env(ENDPOINT_SLACK_NS)
if {[string match 4_place* $stage]} { set ::clock_tree_built 0 } else { set ::clock_tree_built 1 }
load_stage $stage

# Read the functional constraints with the scan controls held, as sign-off reads them
read_sdc $::constraints/func.sdc

# Estimate wires before routing, read the routed block's slow extraction after it
if {[string match 4_place* $stage]} {
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    read_spef -corner slow $build/final.slow.spef
} else {
    estimate_parasitics -global_routing
}

# Write slack, endpoint, startpoint and both clocks of every setup or recovery endpoint under the limit
set out_file [expr {[info exists ::env(ENDPOINT_OUT)] ? $::env(ENDPOINT_OUT) : "$build/$stage.endpoints.tsv"}]
set out [open $out_file w]
puts $out "# endpoints of $stage under $::constraints/func.sdc at the slow corner with slack under $limit ns"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
    puts $out [join [list [format %.3f [get_property $path slack]] $end $start $start_clock $end_clock] \t]
}
close $out
puts "endpoints: [llength $paths] endpoints under $limit ns in $out_file"
