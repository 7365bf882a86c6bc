# Detailed routing of ofdm_ilv

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 6_groute
read_constraints
set_layers

# Route on the tracks
# Detailed routing alone takes eight threads. The antenna repair below places diodes, so the padded cells keep
# their free sites here too.
pad_cells
set_thread_count 8
detailed_route -output_drc $build/7_route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count 4

# Repair the antennas of the detailed routes
# Each round puts diodes on the nets that still break a rule and routes again, because the detailed routes run
# longer than the global ones that the first repair judged.
set antennas [check_antennas -report_file $build/7_route.antenna.rpt]
puts "route: $antennas antenna violations after routing"
set round 0
while {$antennas && $round < 3} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5
    global_connect
    set_thread_count 8
    detailed_route -output_drc $build/7_route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set_thread_count 4
    set antennas [check_antennas -report_file $build/7_route.antenna.rpt]
    puts "route: $antennas antenna violations after repair round $round"
}
check_placement -verbose -report_file_name $build/7_route.placement.rpt

save_stage 7_route
