# Clock trees of ofdm_ilv

source flow/setup.tcl
load_stage 4_place
read_constraints
set_layers

# Build the trees
# Only large inverters and buffers are offered, because the small ones stretch the core tree to 14 levels and
# 3.6 ns of insertion at the slow corner. A slew aim of 0.15 ns keeps the long trunk from the south pin fast,
# and the skew bound keeps the builder from spending skew on timing.
set tree_cells {
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16
}
pad_cells
clock_tree_synthesis -max_skew 0.3 -buf_list $tree_cells -sink_clustering_size 40 -sink_clustering_max_diameter 120 \
    -max_slew 0.15
report_cts -out_file $build/5_cts.tree.rpt

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 0.05
global_connect

# Legalize
pad_cells
detailed_placement
check_placement -verbose -report_file_name $build/5_cts.placement.rpt

save_stage 5_cts

# Report timing at both corners
estimate_parasitics -placement
set report $build/5_cts.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
report_clock_skew -scenes slow >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary 5_cts
report_design_area
