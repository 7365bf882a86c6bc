name,figure,value
ofdm_ilv,bench_backpressure_ready_low_cycles,1186
ofdm_ilv,bench_buffer_burst_counted,18
ofdm_ilv,bench_depth_n150_m8_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n17_m16_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n18_m16_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n1_m16_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n1_m1_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n200_m3_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n2_m1_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n2_m2_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n300_m2_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n40_m1_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n4_m2_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n5_m3_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n6_m3_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n900_m3_cells_per_kcycle,1000
ofdm_ilv,bench_depth_n9_m8_cells_per_kcycle,1000
ofdm_ilv,bench_framing_padding_ready_low_cycles,20
ofdm_ilv,bench_idle_apb_end_ns,465143
ofdm_ilv,bench_idle_apb_start_ns,440727
ofdm_ilv,bench_idle_configured_end_ns,526403
ofdm_ilv,bench_idle_configured_start_ns,501987
ofdm_ilv,bench_idle_end_ns,438725
ofdm_ilv,bench_idle_reset_end_ns,499399
ofdm_ilv,bench_idle_reset_start_ns,474983
ofdm_ilv,bench_idle_start_ns,414309
ofdm_ilv,bench_latency_worst_cycles,9
ofdm_ilv,bench_load_end_ns,413036
ofdm_ilv,bench_load_start_ns,182207
ofdm_ilv,bench_queue_free_m16_cells_per_kcycle,1000
ofdm_ilv,bench_queue_hold_m16_cells_per_kcycle,928
ofdm_ilv,bench_queue_hold_m3_cells_per_kcycle,955
ofdm_ilv,bench_queue_hold_n11_m11_cells_per_kcycle,846
ofdm_ilv,bench_queue_hold_n900_backpressure_ready_low_cycles,1592
ofdm_ilv,bench_queue_hold_n900_ready_falls,128
ofdm_ilv,bench_queue_hold_n900_ready_low_longest_cycles,1
ofdm_ilv,bench_sustained_cells_per_kcycle,1000
ofdm_ilv,bench_worst_latency_cycles,9
ofdm_ilv,bench_worst_n768_m16_cells_per_kcycle,1000
ofdm_ilv,bench_worst_n896_m14_cells_per_kcycle,1000
ofdm_ilv,cell_area_um2,405787
ofdm_ilv,core_area_um2,6.92408e+06
ofdm_ilv,die_area_um2,7.13531e+06
ofdm_ilv,excepted_endpoints,10316
ofdm_ilv,exceptions,20
ofdm_ilv,hold_slack_ns,0.050613
ofdm_ilv,max_delays_ns,10
ofdm_ilv,period_ns,12.207
ofdm_ilv,power_mw,95.7449
ofdm_ilv,setup_slack_ns,0.830968
ofdm_ilv,synth_cells,21415
ofdm_ilv,timed_endpoints,41604
ofdm_ilv,wire_length_um,2.16697e+06
ofdm_ilv_b,bench_backpressure_ready_low_cycles,1186
ofdm_ilv_b,bench_buffer_burst_counted,17
ofdm_ilv_b,bench_depth_n150_m8_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n17_m16_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n18_m16_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n1_m16_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n1_m1_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n200_m3_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n2_m1_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n2_m2_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n300_m2_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n40_m1_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n4_m2_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n5_m3_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n6_m3_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n900_m3_cells_per_kcycle,1000
ofdm_ilv_b,bench_depth_n9_m8_cells_per_kcycle,1000
ofdm_ilv_b,bench_framing_padding_ready_low_cycles,20
ofdm_ilv_b,bench_idle_apb_end_ns,465143
ofdm_ilv_b,bench_idle_apb_start_ns,440727
ofdm_ilv_b,bench_idle_configured_end_ns,526403
ofdm_ilv_b,bench_idle_configured_start_ns,501987
ofdm_ilv_b,bench_idle_end_ns,438725
ofdm_ilv_b,bench_idle_reset_end_ns,499399
ofdm_ilv_b,bench_idle_reset_start_ns,474983
ofdm_ilv_b,bench_idle_start_ns,414309
ofdm_ilv_b,bench_latency_worst_cycles,9
ofdm_ilv_b,bench_load_end_ns,413036
ofdm_ilv_b,bench_load_start_ns,182207
ofdm_ilv_b,bench_queue_free_m16_cells_per_kcycle,1000
ofdm_ilv_b,bench_queue_hold_m16_cells_per_kcycle,925
ofdm_ilv_b,bench_queue_hold_m3_cells_per_kcycle,955
ofdm_ilv_b,bench_queue_hold_n11_m11_cells_per_kcycle,846
ofdm_ilv_b,bench_queue_hold_n900_backpressure_ready_low_cycles,1592
ofdm_ilv_b,bench_queue_hold_n900_ready_falls,137
ofdm_ilv_b,bench_queue_hold_n900_ready_low_longest_cycles,1
ofdm_ilv_b,bench_sustained_cells_per_kcycle,1000
ofdm_ilv_b,bench_worst_latency_cycles,9
ofdm_ilv_b,bench_worst_n768_m16_cells_per_kcycle,1000
ofdm_ilv_b,bench_worst_n896_m14_cells_per_kcycle,1000
ofdm_ilv_b,cell_area_um2,405787
ofdm_ilv_b,core_area_um2,6.92408e+06
ofdm_ilv_b,die_area_um2,7.13531e+06
ofdm_ilv_b,excepted_endpoints,10316
ofdm_ilv_b,exceptions,20
ofdm_ilv_b,hold_slack_ns,0.049923
ofdm_ilv_b,max_delays_ns,10
ofdm_ilv_b,period_ns,12.207
ofdm_ilv_b,power_mw,95.7465
ofdm_ilv_b,setup_slack_ns,0.830967
ofdm_ilv_b,synth_cells,21498
ofdm_ilv_b,timed_endpoints,41608
ofdm_ilv_b,wire_length_um,2.16948e+06
ofdm_ilv_c,bench_backpressure_ready_low_cycles,1186
ofdm_ilv_c,bench_buffer_burst_counted,17
ofdm_ilv_c,bench_depth_n150_m8_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n17_m16_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n18_m16_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n1_m16_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n1_m1_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n200_m3_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n2_m1_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n2_m2_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n300_m2_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n40_m1_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n4_m2_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n5_m3_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n6_m3_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n900_m3_cells_per_kcycle,1000
ofdm_ilv_c,bench_depth_n9_m8_cells_per_kcycle,1000
ofdm_ilv_c,bench_framing_padding_ready_low_cycles,20
ofdm_ilv_c,bench_idle_apb_end_ns,465143
ofdm_ilv_c,bench_idle_apb_start_ns,440727
ofdm_ilv_c,bench_idle_configured_end_ns,526403
ofdm_ilv_c,bench_idle_configured_start_ns,501987
ofdm_ilv_c,bench_idle_end_ns,438725
ofdm_ilv_c,bench_idle_reset_end_ns,499399
ofdm_ilv_c,bench_idle_reset_start_ns,474983
ofdm_ilv_c,bench_idle_start_ns,414309
ofdm_ilv_c,bench_latency_worst_cycles,9
ofdm_ilv_c,bench_load_end_ns,413036
ofdm_ilv_c,bench_load_start_ns,182207
ofdm_ilv_c,bench_queue_free_m16_cells_per_kcycle,1000
ofdm_ilv_c,bench_queue_hold_m16_cells_per_kcycle,925
ofdm_ilv_c,bench_queue_hold_m3_cells_per_kcycle,955
ofdm_ilv_c,bench_queue_hold_n11_m11_cells_per_kcycle,846
ofdm_ilv_c,bench_queue_hold_n900_backpressure_ready_low_cycles,1592
ofdm_ilv_c,bench_queue_hold_n900_ready_falls,137
ofdm_ilv_c,bench_queue_hold_n900_ready_low_longest_cycles,1
ofdm_ilv_c,bench_sustained_cells_per_kcycle,1000
ofdm_ilv_c,bench_worst_latency_cycles,9
ofdm_ilv_c,bench_worst_n768_m16_cells_per_kcycle,1000
ofdm_ilv_c,bench_worst_n896_m14_cells_per_kcycle,1000
ofdm_ilv_c,cell_area_um2,400822
ofdm_ilv_c,core_area_um2,5.51857e+06
ofdm_ilv_c,die_area_um2,5.70742e+06
ofdm_ilv_c,excepted_endpoints,10302
ofdm_ilv_c,exceptions,20
ofdm_ilv_c,hold_slack_ns,0.034877
ofdm_ilv_c,max_delays_ns,10
ofdm_ilv_c,period_ns,12.207
ofdm_ilv_c,power_mw,94.4106
ofdm_ilv_c,setup_slack_ns,0.991887
ofdm_ilv_c,synth_cells,21498
ofdm_ilv_c,timed_endpoints,41580
ofdm_ilv_c,wire_length_um,2.05626e+06
ofdm_ilv_d,bench_backpressure_ready_low_cycles,1192
ofdm_ilv_d,bench_buffer_burst_counted,17
ofdm_ilv_d,bench_depth_n150_m8_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n17_m16_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n18_m16_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n1_m16_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n1_m1_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n200_m3_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n2_m1_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n2_m2_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n300_m2_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n40_m1_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n4_m2_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n5_m3_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n6_m3_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n900_m3_cells_per_kcycle,1000
ofdm_ilv_d,bench_depth_n9_m8_cells_per_kcycle,1000
ofdm_ilv_d,bench_framing_padding_ready_low_cycles,20
ofdm_ilv_d,bench_idle_apb_end_ns,372158
ofdm_ilv_d,bench_idle_apb_start_ns,352626
ofdm_ilv_d,bench_idle_configured_end_ns,421759
ofdm_ilv_d,bench_idle_configured_start_ns,402227
ofdm_ilv_d,bench_idle_end_ns,350966
ofdm_ilv_d,bench_idle_reset_end_ns,399874
ofdm_ilv_d,bench_idle_reset_start_ns,380342
ofdm_ilv_d,bench_idle_start_ns,331434
ofdm_ilv_d,bench_latency_worst_cycles,9
ofdm_ilv_d,bench_load_end_ns,330416
ofdm_ilv_d,bench_load_start_ns,145760
ofdm_ilv_d,bench_queue_free_m16_cells_per_kcycle,1000
ofdm_ilv_d,bench_queue_hold_m16_cells_per_kcycle,924
ofdm_ilv_d,bench_queue_hold_m3_cells_per_kcycle,955
ofdm_ilv_d,bench_queue_hold_n11_m11_cells_per_kcycle,846
ofdm_ilv_d,bench_queue_hold_n900_backpressure_ready_low_cycles,1592
ofdm_ilv_d,bench_queue_hold_n900_ready_falls,137
ofdm_ilv_d,bench_queue_hold_n900_ready_low_longest_cycles,1
ofdm_ilv_d,bench_sustained_cells_per_kcycle,1000
ofdm_ilv_d,bench_worst_latency_cycles,9
ofdm_ilv_d,bench_worst_n768_m16_cells_per_kcycle,1000
ofdm_ilv_d,bench_worst_n896_m14_cells_per_kcycle,1000
ofdm_ilv_d,cell_area_um2,432570
ofdm_ilv_d,core_area_um2,5.51857e+06
ofdm_ilv_d,die_area_um2,5.70742e+06
ofdm_ilv_d,excepted_endpoints,10318
ofdm_ilv_d,exceptions,20
ofdm_ilv_d,hold_slack_ns,0.043378
ofdm_ilv_d,max_delays_ns,8
ofdm_ilv_d,period_ns,9.765
ofdm_ilv_d,power_mw,120.135
ofdm_ilv_d,setup_slack_ns,0.436631
ofdm_ilv_d,synth_cells,21632
ofdm_ilv_d,timed_endpoints,41612
ofdm_ilv_d,wire_length_um,2.15603e+06
ofdm_ilv_e,bench_backpressure_ready_low_cycles,1186
ofdm_ilv_e,bench_buffer_burst_counted,17
ofdm_ilv_e,bench_depth_n150_m8_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n17_m16_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n18_m16_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n1_m16_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n1_m1_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n200_m3_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n2_m1_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n2_m2_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n300_m2_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n40_m1_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n4_m2_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n5_m3_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n6_m3_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n900_m3_cells_per_kcycle,1000
ofdm_ilv_e,bench_depth_n9_m8_cells_per_kcycle,1000
ofdm_ilv_e,bench_framing_padding_ready_low_cycles,20
ofdm_ilv_e,bench_idle_apb_end_ns,465143
ofdm_ilv_e,bench_idle_apb_start_ns,440727
ofdm_ilv_e,bench_idle_configured_end_ns,526403
ofdm_ilv_e,bench_idle_configured_start_ns,501987
ofdm_ilv_e,bench_idle_end_ns,438725
ofdm_ilv_e,bench_idle_reset_end_ns,499399
ofdm_ilv_e,bench_idle_reset_start_ns,474983
ofdm_ilv_e,bench_idle_start_ns,414309
ofdm_ilv_e,bench_latency_worst_cycles,9
ofdm_ilv_e,bench_load_end_ns,413036
ofdm_ilv_e,bench_load_start_ns,182207
ofdm_ilv_e,bench_queue_free_m16_cells_per_kcycle,1000
ofdm_ilv_e,bench_queue_hold_m16_cells_per_kcycle,925
ofdm_ilv_e,bench_queue_hold_m3_cells_per_kcycle,955
ofdm_ilv_e,bench_queue_hold_n11_m11_cells_per_kcycle,846
ofdm_ilv_e,bench_queue_hold_n900_backpressure_ready_low_cycles,1592
ofdm_ilv_e,bench_queue_hold_n900_ready_falls,137
ofdm_ilv_e,bench_queue_hold_n900_ready_low_longest_cycles,1
ofdm_ilv_e,bench_sustained_cells_per_kcycle,1000
ofdm_ilv_e,bench_worst_latency_cycles,9
ofdm_ilv_e,bench_worst_n768_m16_cells_per_kcycle,1000
ofdm_ilv_e,bench_worst_n896_m14_cells_per_kcycle,1000
ofdm_ilv_e,cell_area_um2,432162
ofdm_ilv_e,core_area_um2,5.51857e+06
ofdm_ilv_e,design_power_mw,19.7504
ofdm_ilv_e,die_area_um2,5.70742e+06
ofdm_ilv_e,excepted_endpoints,10342
ofdm_ilv_e,exceptions,20
ofdm_ilv_e,hold_slack_ns,0.061589
ofdm_ilv_e,max_delays_ns,10
ofdm_ilv_e,period_ns,12.207
ofdm_ilv_e,power_mw,79.7504
ofdm_ilv_e,setup_slack_ns,1.06125
ofdm_ilv_e,synth_cells,22893
ofdm_ilv_e,timed_endpoints,44102
ofdm_ilv_e,wire_length_um,2.15005e+06
ofdm_ilv_f,bench_backpressure_ready_low_cycles,1186
ofdm_ilv_f,bench_buffer_burst_counted,17
ofdm_ilv_f,bench_depth_n150_m8_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n17_m16_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n18_m16_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n1_m16_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n1_m1_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n200_m3_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n2_m1_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n2_m2_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n300_m2_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n40_m1_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n4_m2_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n5_m3_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n6_m3_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n900_m3_cells_per_kcycle,1000
ofdm_ilv_f,bench_depth_n9_m8_cells_per_kcycle,1000
ofdm_ilv_f,bench_framing_padding_ready_low_cycles,20
ofdm_ilv_f,bench_idle_apb_end_ns,465143
ofdm_ilv_f,bench_idle_apb_start_ns,440727
ofdm_ilv_f,bench_idle_configured_end_ns,526403
ofdm_ilv_f,bench_idle_configured_start_ns,501987
ofdm_ilv_f,bench_idle_end_ns,438725
ofdm_ilv_f,bench_idle_reset_end_ns,499399
ofdm_ilv_f,bench_idle_reset_start_ns,474983
ofdm_ilv_f,bench_idle_start_ns,414309
ofdm_ilv_f,bench_latency_worst_cycles,9
ofdm_ilv_f,bench_load_end_ns,413036
ofdm_ilv_f,bench_load_start_ns,182207
ofdm_ilv_f,bench_queue_free_m16_cells_per_kcycle,1000
ofdm_ilv_f,bench_queue_hold_m16_cells_per_kcycle,925
ofdm_ilv_f,bench_queue_hold_m3_cells_per_kcycle,955
ofdm_ilv_f,bench_queue_hold_n11_m11_cells_per_kcycle,846
ofdm_ilv_f,bench_queue_hold_n900_backpressure_ready_low_cycles,1592
ofdm_ilv_f,bench_queue_hold_n900_ready_falls,137
ofdm_ilv_f,bench_queue_hold_n900_ready_low_longest_cycles,1
ofdm_ilv_f,bench_sustained_cells_per_kcycle,1000
ofdm_ilv_f,bench_worst_latency_cycles,9
ofdm_ilv_f,bench_worst_n768_m16_cells_per_kcycle,1000
ofdm_ilv_f,bench_worst_n896_m14_cells_per_kcycle,1000
ofdm_ilv_f,cell_area_um2,436106
ofdm_ilv_f,core_area_um2,5.51857e+06
ofdm_ilv_f,design_power_mw,19.8658
ofdm_ilv_f,die_area_um2,5.70742e+06
ofdm_ilv_f,excepted_endpoints,10598
ofdm_ilv_f,exceptions,20
ofdm_ilv_f,hold_slack_ns,0.061401
ofdm_ilv_f,max_delays_ns,10
ofdm_ilv_f,period_ns,12.207
ofdm_ilv_f,power_mw,79.8658
ofdm_ilv_f,setup_slack_ns,1.06071
ofdm_ilv_f,synth_cells,23162
ofdm_ilv_f,timed_endpoints,44500
ofdm_ilv_f,wire_length_um,2.18655e+06
