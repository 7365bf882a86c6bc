# Global routing of ofdm_ilv

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_cts
read_constraints
set_layers

# Route on the gcell grid
# Signals stay on met1 to met4, so met5 carries nothing but supply.
global_route -congestion_report_file $build/6_groute.congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup
repair_timing -hold -hold_margin 0.05

# Repair antennas
# The SRAM inputs carry a gate area from the abstract copy, so nets into the macros are judged too. The margin
# keeps each net 30% under the allowed ratio, because the detailed routes come out longer than the global ones.
pad_cells
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $build/6_groute.antenna.rpt

# Legalize and route the changes
pad_cells
detailed_placement
check_placement -verbose -report_file_name $build/6_groute.placement.rpt
global_connect
global_route -congestion_report_file $build/6_groute.congestion.rpt -verbose

save_stage 6_groute
write_guides $build/6_groute.guide

# Report timing at both corners
estimate_parasitics -global_routing
set report $build/6_groute.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary 6_groute
report_design_area
