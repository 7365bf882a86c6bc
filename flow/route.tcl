# Detailed routing of ofdm_ilv

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 6_groute
read_constraints
set_layers

# Route on the tracks
# Detailed routing alone takes eight threads. The router places its own antenna diodes, so the tie cells keep
# their padding here too.
set_placement_padding -masters $tie_cell -left 1 -right 1
set_thread_count 8
detailed_route -output_drc $build/7_route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count 4

# Check the antennas left after the router's own repair
check_antennas -report_file $build/7_route.antenna.rpt

save_stage 7_route
