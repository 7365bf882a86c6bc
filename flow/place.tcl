# Placement of ofdm_ilv

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage 3_pdn
read_constraints
set_layers

# Place for the scan chains
# The cells fill about a twelfth of the free rows. A target density of 0.55 keeps each unit's logic together beside
# its macros and leaves room for the buffers that repair and the clock tree add.
set density 0.55
global_placement -density $density

# Insert the spares
# They go in before stitching so that their flops join the chains. A share of 3% of the cell area here leaves more
# than the specification's 2% of the routed cell area.
insert_spares 0.03 $build/spares.rpt
stitch_scan_chains $build/scan_chains.rpt
global_connect

# Buffer the ports
# Each switching port meets a buffer of its own, after stitching so that the scan ports get one too.
buffer_ports

# Place by timing
# The read-merge cycle runs from eight banks to the scheduler, so nets are weighted by slack from here on.
global_placement -timing_driven -skip_initial_place -density $density

# Repair slew, load and fanout
# The SRAM data outputs allow only 27.6 fF, so each read word is buffered at its bank.
estimate_parasitics -placement
repair_design
global_connect

# Legalize
# The padded cells of flow/cells.tcl keep a free site beside them, for the kit's npc.2 rule.
pad_cells
detailed_placement
check_placement -verbose -report_file_name $build/4_place.placement.rpt

save_stage 4_place

# Report timing at the slow corner
estimate_parasitics -placement
set report $build/4_place.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Report the read-merge paths
# The worst paths from the bank read-word registers and into the write scheduler's queue registers.
set words [get_cells -quiet $::env(FLOW_WORD_REGISTERS)]
set queues [get_cells -quiet $::env(FLOW_QUEUE_REGISTERS)]
if {![llength $words] || ![llength $queues]} { error "place: no read-word or queue registers by the names given" }
set report $build/4_place.merge.rpt
report_checks -scenes slow -path_delay max -from $words -group_path_count 3 -fields {slew capacitance fanout} > $report
report_checks -scenes slow -path_delay max -to [get_pins -of_objects $queues -filter "direction == input"] -group_path_count 3 \
    -fields {slew capacitance fanout} >> $report

# Summary
set summary [open $build/4_place.rpt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_design_area
