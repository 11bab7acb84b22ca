name,figure,value
rse_shard,bench_all_access_pct,100
rse_shard,bench_clear_cycles,6524
rse_shard,bench_cmd_cycles_max,223
rse_shard,bench_cycles,4645
rse_shard,bench_desc_latency_max,17
rse_shard,bench_hdr_per_kcycle,1000
rse_shard,bench_virus_from_ns,3257
rse_shard,bench_virus_hit_pct,100
rse_shard,bench_virus_macro_access_pct_min,100
rse_shard,bench_virus_rule_access_pct,100
rse_shard,bench_virus_shard0_way0_gid_rdata_change_pct,98.2
rse_shard,bench_virus_shard0_way0_meta_rdata_change_pct,98.2
rse_shard,bench_virus_shard0_way0_toggle_pct,32.5
rse_shard,bench_virus_shard0_way1_gid_rdata_change_pct,96.7
rse_shard,bench_virus_shard0_way1_meta_rdata_change_pct,96.7
rse_shard,bench_virus_shard0_way1_toggle_pct,33.3
rse_shard,bench_virus_shard0_way2_gid_rdata_change_pct,88.9
rse_shard,bench_virus_shard0_way2_meta_rdata_change_pct,88.9
rse_shard,bench_virus_shard0_way2_toggle_pct,33
rse_shard,bench_virus_shard0_way3_gid_rdata_change_pct,69
rse_shard,bench_virus_shard0_way3_meta_rdata_change_pct,69
rse_shard,bench_virus_shard0_way3_toggle_pct,29.6
rse_shard,bench_virus_shard1_way0_gid_rdata_change_pct,97.9
rse_shard,bench_virus_shard1_way0_meta_rdata_change_pct,97.9
rse_shard,bench_virus_shard1_way0_toggle_pct,34.4
rse_shard,bench_virus_shard1_way1_gid_rdata_change_pct,97.5
rse_shard,bench_virus_shard1_way1_meta_rdata_change_pct,97.7
rse_shard,bench_virus_shard1_way1_toggle_pct,33.5
rse_shard,bench_virus_shard1_way2_gid_rdata_change_pct,92
rse_shard,bench_virus_shard1_way2_meta_rdata_change_pct,92
rse_shard,bench_virus_shard1_way2_toggle_pct,33.9
rse_shard,bench_virus_shard1_way3_gid_rdata_change_pct,66.5
rse_shard,bench_virus_shard1_way3_meta_rdata_change_pct,66.5
rse_shard,bench_virus_shard1_way3_toggle_pct,27.4
rse_shard,bench_virus_shard2_way0_gid_rdata_change_pct,98.2
rse_shard,bench_virus_shard2_way0_meta_rdata_change_pct,98.2
rse_shard,bench_virus_shard2_way0_toggle_pct,33.1
rse_shard,bench_virus_shard2_way1_gid_rdata_change_pct,95.7
rse_shard,bench_virus_shard2_way1_meta_rdata_change_pct,95.7
rse_shard,bench_virus_shard2_way1_toggle_pct,34.9
rse_shard,bench_virus_shard2_way2_gid_rdata_change_pct,88.9
rse_shard,bench_virus_shard2_way2_meta_rdata_change_pct,88.9
rse_shard,bench_virus_shard2_way2_toggle_pct,32.5
rse_shard,bench_virus_shard2_way3_gid_rdata_change_pct,72.9
rse_shard,bench_virus_shard2_way3_meta_rdata_change_pct,72.9
rse_shard,bench_virus_shard2_way3_toggle_pct,29.7
rse_shard,bench_virus_shard3_way0_gid_rdata_change_pct,99
rse_shard,bench_virus_shard3_way0_meta_rdata_change_pct,99
rse_shard,bench_virus_shard3_way0_toggle_pct,33.3
rse_shard,bench_virus_shard3_way1_gid_rdata_change_pct,98.2
rse_shard,bench_virus_shard3_way1_meta_rdata_change_pct,98.2
rse_shard,bench_virus_shard3_way1_toggle_pct,33.9
rse_shard,bench_virus_shard3_way2_gid_rdata_change_pct,91.4
rse_shard,bench_virus_shard3_way2_meta_rdata_change_pct,91.4
rse_shard,bench_virus_shard3_way2_toggle_pct,31.2
rse_shard,bench_virus_shard3_way3_gid_rdata_change_pct,72.3
rse_shard,bench_virus_shard3_way3_meta_rdata_change_pct,72.3
rse_shard,bench_virus_shard3_way3_toggle_pct,30
rse_shard,bench_virus_shard4_way0_gid_rdata_change_pct,98.8
rse_shard,bench_virus_shard4_way0_meta_rdata_change_pct,98.8
rse_shard,bench_virus_shard4_way0_toggle_pct,33
rse_shard,bench_virus_shard4_way1_gid_rdata_change_pct,96.7
rse_shard,bench_virus_shard4_way1_meta_rdata_change_pct,96.7
rse_shard,bench_virus_shard4_way1_toggle_pct,32.4
rse_shard,bench_virus_shard4_way2_gid_rdata_change_pct,90.4
rse_shard,bench_virus_shard4_way2_meta_rdata_change_pct,90.4
rse_shard,bench_virus_shard4_way2_toggle_pct,32.6
rse_shard,bench_virus_shard4_way3_gid_rdata_change_pct,65.5
rse_shard,bench_virus_shard4_way3_meta_rdata_change_pct,65.5
rse_shard,bench_virus_shard4_way3_toggle_pct,27
rse_shard,bench_virus_shard5_way0_gid_rdata_change_pct,98.1
rse_shard,bench_virus_shard5_way0_meta_rdata_change_pct,98.1
rse_shard,bench_virus_shard5_way0_toggle_pct,33.9
rse_shard,bench_virus_shard5_way1_gid_rdata_change_pct,95.7
rse_shard,bench_virus_shard5_way1_meta_rdata_change_pct,95.7
rse_shard,bench_virus_shard5_way1_toggle_pct,32.8
rse_shard,bench_virus_shard5_way2_gid_rdata_change_pct,87.7
rse_shard,bench_virus_shard5_way2_meta_rdata_change_pct,87.7
rse_shard,bench_virus_shard5_way2_toggle_pct,33.6
rse_shard,bench_virus_shard5_way3_gid_rdata_change_pct,71.3
rse_shard,bench_virus_shard5_way3_meta_rdata_change_pct,71.3
rse_shard,bench_virus_shard5_way3_toggle_pct,29.8
rse_shard,bench_virus_shard6_way0_gid_rdata_change_pct,98.8
rse_shard,bench_virus_shard6_way0_meta_rdata_change_pct,98.8
rse_shard,bench_virus_shard6_way0_toggle_pct,31.9
rse_shard,bench_virus_shard6_way1_gid_rdata_change_pct,95.7
rse_shard,bench_virus_shard6_way1_meta_rdata_change_pct,95.7
rse_shard,bench_virus_shard6_way1_toggle_pct,34.2
rse_shard,bench_virus_shard6_way2_gid_rdata_change_pct,89.1
rse_shard,bench_virus_shard6_way2_meta_rdata_change_pct,89.1
rse_shard,bench_virus_shard6_way2_toggle_pct,32.3
rse_shard,bench_virus_shard6_way3_gid_rdata_change_pct,73.7
rse_shard,bench_virus_shard6_way3_meta_rdata_change_pct,73.7
rse_shard,bench_virus_shard6_way3_toggle_pct,30.5
rse_shard,bench_virus_shard7_way0_gid_rdata_change_pct,98.8
rse_shard,bench_virus_shard7_way0_meta_rdata_change_pct,98.8
rse_shard,bench_virus_shard7_way0_toggle_pct,33.7
rse_shard,bench_virus_shard7_way1_gid_rdata_change_pct,96.5
rse_shard,bench_virus_shard7_way1_meta_rdata_change_pct,96.5
rse_shard,bench_virus_shard7_way1_toggle_pct,33.7
rse_shard,bench_virus_shard7_way2_gid_rdata_change_pct,90.4
rse_shard,bench_virus_shard7_way2_meta_rdata_change_pct,90.4
rse_shard,bench_virus_shard7_way2_toggle_pct,32.6
rse_shard,bench_virus_shard7_way3_gid_rdata_change_pct,73.7
rse_shard,bench_virus_shard7_way3_meta_rdata_change_pct,73.7
rse_shard,bench_virus_shard7_way3_toggle_pct,31.7
rse_shard,bench_virus_to_ns,3712
rse_shard,bench_virus_way0_fill_pct_min,100
rse_shard,bench_virus_way0_rdata_change_pct_min,97.9
rse_shard,bench_virus_way0_toggle_pct_min,31.9
rse_shard,bench_virus_way1_fill_pct_min,87.5
rse_shard,bench_virus_way1_rdata_change_pct_min,95.7
rse_shard,bench_virus_way1_toggle_pct_min,32.4
rse_shard,bench_virus_way2_fill_pct_min,66.8
rse_shard,bench_virus_way2_rdata_change_pct_min,87.7
rse_shard,bench_virus_way2_toggle_pct_min,31.2
rse_shard,bench_virus_way3_fill_pct_min,35.9
rse_shard,bench_virus_way3_rdata_change_pct_min,65.5
rse_shard,bench_virus_way3_toggle_pct_min,27
rse_shard,bench_virus_window_cycles,512
rse_shard,cell_area_um2,4343.7
rse_shard,core_area_um2,23899.1
rse_shard,die_area_um2,23899.1
rse_shard,excepted_endpoints,0
rse_shard,exceptions,1
rse_shard,hold_slack_ns,0.007954
rse_shard,period_ns,0.8889
rse_shard,power_mw,29.5744
rse_shard,setup_slack_ns,0.080907
rse_shard,synth_cells,21547
rse_shard,timed_endpoints,32691
rse_shard,wire_length_um,401628
rse_top,bench_all_access_pct,100
rse_top,bench_clear_cycles,6524
rse_top,bench_cmd_cycles_max,223
rse_top,bench_cycles,4645
rse_top,bench_desc_latency_max,17
rse_top,bench_hdr_per_kcycle,1000
rse_top,bench_virus_from_ns,3257
rse_top,bench_virus_hit_pct,100
rse_top,bench_virus_macro_access_pct_min,100
rse_top,bench_virus_rule_access_pct,100
rse_top,bench_virus_shard0_way0_gid_rdata_change_pct,98.2
rse_top,bench_virus_shard0_way0_meta_rdata_change_pct,98.2
rse_top,bench_virus_shard0_way0_toggle_pct,32.5
rse_top,bench_virus_shard0_way1_gid_rdata_change_pct,96.7
rse_top,bench_virus_shard0_way1_meta_rdata_change_pct,96.7
rse_top,bench_virus_shard0_way1_toggle_pct,33.3
rse_top,bench_virus_shard0_way2_gid_rdata_change_pct,88.9
rse_top,bench_virus_shard0_way2_meta_rdata_change_pct,88.9
rse_top,bench_virus_shard0_way2_toggle_pct,33
rse_top,bench_virus_shard0_way3_gid_rdata_change_pct,69
rse_top,bench_virus_shard0_way3_meta_rdata_change_pct,69
rse_top,bench_virus_shard0_way3_toggle_pct,29.6
rse_top,bench_virus_shard1_way0_gid_rdata_change_pct,97.9
rse_top,bench_virus_shard1_way0_meta_rdata_change_pct,97.9
rse_top,bench_virus_shard1_way0_toggle_pct,34.4
rse_top,bench_virus_shard1_way1_gid_rdata_change_pct,97.5
rse_top,bench_virus_shard1_way1_meta_rdata_change_pct,97.7
rse_top,bench_virus_shard1_way1_toggle_pct,33.5
rse_top,bench_virus_shard1_way2_gid_rdata_change_pct,92
rse_top,bench_virus_shard1_way2_meta_rdata_change_pct,92
rse_top,bench_virus_shard1_way2_toggle_pct,33.9
rse_top,bench_virus_shard1_way3_gid_rdata_change_pct,66.5
rse_top,bench_virus_shard1_way3_meta_rdata_change_pct,66.5
rse_top,bench_virus_shard1_way3_toggle_pct,27.4
rse_top,bench_virus_shard2_way0_gid_rdata_change_pct,98.2
rse_top,bench_virus_shard2_way0_meta_rdata_change_pct,98.2
rse_top,bench_virus_shard2_way0_toggle_pct,33.1
rse_top,bench_virus_shard2_way1_gid_rdata_change_pct,95.7
rse_top,bench_virus_shard2_way1_meta_rdata_change_pct,95.7
rse_top,bench_virus_shard2_way1_toggle_pct,34.9
rse_top,bench_virus_shard2_way2_gid_rdata_change_pct,88.9
rse_top,bench_virus_shard2_way2_meta_rdata_change_pct,88.9
rse_top,bench_virus_shard2_way2_toggle_pct,32.5
rse_top,bench_virus_shard2_way3_gid_rdata_change_pct,72.9
rse_top,bench_virus_shard2_way3_meta_rdata_change_pct,72.9
rse_top,bench_virus_shard2_way3_toggle_pct,29.7
rse_top,bench_virus_shard3_way0_gid_rdata_change_pct,99
rse_top,bench_virus_shard3_way0_meta_rdata_change_pct,99
rse_top,bench_virus_shard3_way0_toggle_pct,33.3
rse_top,bench_virus_shard3_way1_gid_rdata_change_pct,98.2
rse_top,bench_virus_shard3_way1_meta_rdata_change_pct,98.2
rse_top,bench_virus_shard3_way1_toggle_pct,33.9
rse_top,bench_virus_shard3_way2_gid_rdata_change_pct,91.4
rse_top,bench_virus_shard3_way2_meta_rdata_change_pct,91.4
rse_top,bench_virus_shard3_way2_toggle_pct,31.2
rse_top,bench_virus_shard3_way3_gid_rdata_change_pct,72.3
rse_top,bench_virus_shard3_way3_meta_rdata_change_pct,72.3
rse_top,bench_virus_shard3_way3_toggle_pct,30
rse_top,bench_virus_shard4_way0_gid_rdata_change_pct,98.8
rse_top,bench_virus_shard4_way0_meta_rdata_change_pct,98.8
rse_top,bench_virus_shard4_way0_toggle_pct,33
rse_top,bench_virus_shard4_way1_gid_rdata_change_pct,96.7
rse_top,bench_virus_shard4_way1_meta_rdata_change_pct,96.7
rse_top,bench_virus_shard4_way1_toggle_pct,32.4
rse_top,bench_virus_shard4_way2_gid_rdata_change_pct,90.4
rse_top,bench_virus_shard4_way2_meta_rdata_change_pct,90.4
rse_top,bench_virus_shard4_way2_toggle_pct,32.6
rse_top,bench_virus_shard4_way3_gid_rdata_change_pct,65.5
rse_top,bench_virus_shard4_way3_meta_rdata_change_pct,65.5
rse_top,bench_virus_shard4_way3_toggle_pct,27
rse_top,bench_virus_shard5_way0_gid_rdata_change_pct,98.1
rse_top,bench_virus_shard5_way0_meta_rdata_change_pct,98.1
rse_top,bench_virus_shard5_way0_toggle_pct,33.9
rse_top,bench_virus_shard5_way1_gid_rdata_change_pct,95.7
rse_top,bench_virus_shard5_way1_meta_rdata_change_pct,95.7
rse_top,bench_virus_shard5_way1_toggle_pct,32.8
rse_top,bench_virus_shard5_way2_gid_rdata_change_pct,87.7
rse_top,bench_virus_shard5_way2_meta_rdata_change_pct,87.7
rse_top,bench_virus_shard5_way2_toggle_pct,33.6
rse_top,bench_virus_shard5_way3_gid_rdata_change_pct,71.3
rse_top,bench_virus_shard5_way3_meta_rdata_change_pct,71.3
rse_top,bench_virus_shard5_way3_toggle_pct,29.8
rse_top,bench_virus_shard6_way0_gid_rdata_change_pct,98.8
rse_top,bench_virus_shard6_way0_meta_rdata_change_pct,98.8
rse_top,bench_virus_shard6_way0_toggle_pct,31.9
rse_top,bench_virus_shard6_way1_gid_rdata_change_pct,95.7
rse_top,bench_virus_shard6_way1_meta_rdata_change_pct,95.7
rse_top,bench_virus_shard6_way1_toggle_pct,34.2
rse_top,bench_virus_shard6_way2_gid_rdata_change_pct,89.1
rse_top,bench_virus_shard6_way2_meta_rdata_change_pct,89.1
rse_top,bench_virus_shard6_way2_toggle_pct,32.3
rse_top,bench_virus_shard6_way3_gid_rdata_change_pct,73.7
rse_top,bench_virus_shard6_way3_meta_rdata_change_pct,73.7
rse_top,bench_virus_shard6_way3_toggle_pct,30.5
rse_top,bench_virus_shard7_way0_gid_rdata_change_pct,98.8
rse_top,bench_virus_shard7_way0_meta_rdata_change_pct,98.8
rse_top,bench_virus_shard7_way0_toggle_pct,33.7
rse_top,bench_virus_shard7_way1_gid_rdata_change_pct,96.5
rse_top,bench_virus_shard7_way1_meta_rdata_change_pct,96.5
rse_top,bench_virus_shard7_way1_toggle_pct,33.7
rse_top,bench_virus_shard7_way2_gid_rdata_change_pct,90.4
rse_top,bench_virus_shard7_way2_meta_rdata_change_pct,90.4
rse_top,bench_virus_shard7_way2_toggle_pct,32.6
rse_top,bench_virus_shard7_way3_gid_rdata_change_pct,73.7
rse_top,bench_virus_shard7_way3_meta_rdata_change_pct,73.7
rse_top,bench_virus_shard7_way3_toggle_pct,31.7
rse_top,bench_virus_to_ns,3712
rse_top,bench_virus_way0_fill_pct_min,100
rse_top,bench_virus_way0_rdata_change_pct_min,97.9
rse_top,bench_virus_way0_toggle_pct_min,31.9
rse_top,bench_virus_way1_fill_pct_min,87.5
rse_top,bench_virus_way1_rdata_change_pct_min,95.7
rse_top,bench_virus_way1_toggle_pct_min,32.4
rse_top,bench_virus_way2_fill_pct_min,66.8
rse_top,bench_virus_way2_rdata_change_pct_min,87.7
rse_top,bench_virus_way2_toggle_pct_min,31.2
rse_top,bench_virus_way3_fill_pct_min,35.9
rse_top,bench_virus_way3_rdata_change_pct_min,65.5
rse_top,bench_virus_way3_toggle_pct_min,27
rse_top,bench_virus_window_cycles,512
rse_top,cell_area_um2,3275.27
rse_top,core_area_um2,33815.8
rse_top,die_area_um2,246075
rse_top,excepted_endpoints,556
rse_top,exceptions,19
rse_top,hold_slack_ns,0.008392
rse_top,max_delays_ns,23.3889
rse_top,period_ns,0.8889
rse_top,power_mw,251.488
rse_top,setup_slack_ns,0.094198
rse_top,synth_cells,11616
rse_top,timed_endpoints,27735
rse_top,wire_length_um,768492
rse_top_not_steered_drop,bench_all_access_pct,100
rse_top_not_steered_drop,bench_clear_cycles,6524
rse_top_not_steered_drop,bench_cmd_cycles_max,223
rse_top_not_steered_drop,bench_cycles,4645
rse_top_not_steered_drop,bench_desc_latency_max,17
rse_top_not_steered_drop,bench_hdr_per_kcycle,1000
rse_top_not_steered_drop,bench_virus_from_ns,3257
rse_top_not_steered_drop,bench_virus_hit_pct,100
rse_top_not_steered_drop,bench_virus_macro_access_pct_min,100
rse_top_not_steered_drop,bench_virus_rule_access_pct,100
rse_top_not_steered_drop,bench_virus_shard0_way0_gid_rdata_change_pct,98.2
rse_top_not_steered_drop,bench_virus_shard0_way0_meta_rdata_change_pct,98.2
rse_top_not_steered_drop,bench_virus_shard0_way0_toggle_pct,32.5
rse_top_not_steered_drop,bench_virus_shard0_way1_gid_rdata_change_pct,96.7
rse_top_not_steered_drop,bench_virus_shard0_way1_meta_rdata_change_pct,96.7
rse_top_not_steered_drop,bench_virus_shard0_way1_toggle_pct,33.3
rse_top_not_steered_drop,bench_virus_shard0_way2_gid_rdata_change_pct,88.9
rse_top_not_steered_drop,bench_virus_shard0_way2_meta_rdata_change_pct,88.9
rse_top_not_steered_drop,bench_virus_shard0_way2_toggle_pct,33
rse_top_not_steered_drop,bench_virus_shard0_way3_gid_rdata_change_pct,69
rse_top_not_steered_drop,bench_virus_shard0_way3_meta_rdata_change_pct,69
rse_top_not_steered_drop,bench_virus_shard0_way3_toggle_pct,29.6
rse_top_not_steered_drop,bench_virus_shard1_way0_gid_rdata_change_pct,97.9
rse_top_not_steered_drop,bench_virus_shard1_way0_meta_rdata_change_pct,97.9
rse_top_not_steered_drop,bench_virus_shard1_way0_toggle_pct,34.4
rse_top_not_steered_drop,bench_virus_shard1_way1_gid_rdata_change_pct,97.5
rse_top_not_steered_drop,bench_virus_shard1_way1_meta_rdata_change_pct,97.7
rse_top_not_steered_drop,bench_virus_shard1_way1_toggle_pct,33.5
rse_top_not_steered_drop,bench_virus_shard1_way2_gid_rdata_change_pct,92
rse_top_not_steered_drop,bench_virus_shard1_way2_meta_rdata_change_pct,92
rse_top_not_steered_drop,bench_virus_shard1_way2_toggle_pct,33.9
rse_top_not_steered_drop,bench_virus_shard1_way3_gid_rdata_change_pct,66.5
rse_top_not_steered_drop,bench_virus_shard1_way3_meta_rdata_change_pct,66.5
rse_top_not_steered_drop,bench_virus_shard1_way3_toggle_pct,27.4
rse_top_not_steered_drop,bench_virus_shard2_way0_gid_rdata_change_pct,98.2
rse_top_not_steered_drop,bench_virus_shard2_way0_meta_rdata_change_pct,98.2
rse_top_not_steered_drop,bench_virus_shard2_way0_toggle_pct,33.1
rse_top_not_steered_drop,bench_virus_shard2_way1_gid_rdata_change_pct,95.7
rse_top_not_steered_drop,bench_virus_shard2_way1_meta_rdata_change_pct,95.7
rse_top_not_steered_drop,bench_virus_shard2_way1_toggle_pct,34.9
rse_top_not_steered_drop,bench_virus_shard2_way2_gid_rdata_change_pct,88.9
rse_top_not_steered_drop,bench_virus_shard2_way2_meta_rdata_change_pct,88.9
rse_top_not_steered_drop,bench_virus_shard2_way2_toggle_pct,32.5
rse_top_not_steered_drop,bench_virus_shard2_way3_gid_rdata_change_pct,72.9
rse_top_not_steered_drop,bench_virus_shard2_way3_meta_rdata_change_pct,72.9
rse_top_not_steered_drop,bench_virus_shard2_way3_toggle_pct,29.7
rse_top_not_steered_drop,bench_virus_shard3_way0_gid_rdata_change_pct,99
rse_top_not_steered_drop,bench_virus_shard3_way0_meta_rdata_change_pct,99
rse_top_not_steered_drop,bench_virus_shard3_way0_toggle_pct,33.3
rse_top_not_steered_drop,bench_virus_shard3_way1_gid_rdata_change_pct,98.2
rse_top_not_steered_drop,bench_virus_shard3_way1_meta_rdata_change_pct,98.2
rse_top_not_steered_drop,bench_virus_shard3_way1_toggle_pct,33.9
rse_top_not_steered_drop,bench_virus_shard3_way2_gid_rdata_change_pct,91.4
rse_top_not_steered_drop,bench_virus_shard3_way2_meta_rdata_change_pct,91.4
rse_top_not_steered_drop,bench_virus_shard3_way2_toggle_pct,31.2
rse_top_not_steered_drop,bench_virus_shard3_way3_gid_rdata_change_pct,72.3
rse_top_not_steered_drop,bench_virus_shard3_way3_meta_rdata_change_pct,72.3
rse_top_not_steered_drop,bench_virus_shard3_way3_toggle_pct,30
rse_top_not_steered_drop,bench_virus_shard4_way0_gid_rdata_change_pct,98.8
rse_top_not_steered_drop,bench_virus_shard4_way0_meta_rdata_change_pct,98.8
rse_top_not_steered_drop,bench_virus_shard4_way0_toggle_pct,33
rse_top_not_steered_drop,bench_virus_shard4_way1_gid_rdata_change_pct,96.7
rse_top_not_steered_drop,bench_virus_shard4_way1_meta_rdata_change_pct,96.7
rse_top_not_steered_drop,bench_virus_shard4_way1_toggle_pct,32.4
rse_top_not_steered_drop,bench_virus_shard4_way2_gid_rdata_change_pct,90.4
rse_top_not_steered_drop,bench_virus_shard4_way2_meta_rdata_change_pct,90.4
rse_top_not_steered_drop,bench_virus_shard4_way2_toggle_pct,32.6
rse_top_not_steered_drop,bench_virus_shard4_way3_gid_rdata_change_pct,65.5
rse_top_not_steered_drop,bench_virus_shard4_way3_meta_rdata_change_pct,65.5
rse_top_not_steered_drop,bench_virus_shard4_way3_toggle_pct,27
rse_top_not_steered_drop,bench_virus_shard5_way0_gid_rdata_change_pct,98.1
rse_top_not_steered_drop,bench_virus_shard5_way0_meta_rdata_change_pct,98.1
rse_top_not_steered_drop,bench_virus_shard5_way0_toggle_pct,33.9
rse_top_not_steered_drop,bench_virus_shard5_way1_gid_rdata_change_pct,95.7
rse_top_not_steered_drop,bench_virus_shard5_way1_meta_rdata_change_pct,95.7
rse_top_not_steered_drop,bench_virus_shard5_way1_toggle_pct,32.8
rse_top_not_steered_drop,bench_virus_shard5_way2_gid_rdata_change_pct,87.7
rse_top_not_steered_drop,bench_virus_shard5_way2_meta_rdata_change_pct,87.7
rse_top_not_steered_drop,bench_virus_shard5_way2_toggle_pct,33.6
rse_top_not_steered_drop,bench_virus_shard5_way3_gid_rdata_change_pct,71.3
rse_top_not_steered_drop,bench_virus_shard5_way3_meta_rdata_change_pct,71.3
rse_top_not_steered_drop,bench_virus_shard5_way3_toggle_pct,29.8
rse_top_not_steered_drop,bench_virus_shard6_way0_gid_rdata_change_pct,98.8
rse_top_not_steered_drop,bench_virus_shard6_way0_meta_rdata_change_pct,98.8
rse_top_not_steered_drop,bench_virus_shard6_way0_toggle_pct,31.9
rse_top_not_steered_drop,bench_virus_shard6_way1_gid_rdata_change_pct,95.7
rse_top_not_steered_drop,bench_virus_shard6_way1_meta_rdata_change_pct,95.7
rse_top_not_steered_drop,bench_virus_shard6_way1_toggle_pct,34.2
rse_top_not_steered_drop,bench_virus_shard6_way2_gid_rdata_change_pct,89.1
rse_top_not_steered_drop,bench_virus_shard6_way2_meta_rdata_change_pct,89.1
rse_top_not_steered_drop,bench_virus_shard6_way2_toggle_pct,32.3
rse_top_not_steered_drop,bench_virus_shard6_way3_gid_rdata_change_pct,73.7
rse_top_not_steered_drop,bench_virus_shard6_way3_meta_rdata_change_pct,73.7
rse_top_not_steered_drop,bench_virus_shard6_way3_toggle_pct,30.5
rse_top_not_steered_drop,bench_virus_shard7_way0_gid_rdata_change_pct,98.8
rse_top_not_steered_drop,bench_virus_shard7_way0_meta_rdata_change_pct,98.8
rse_top_not_steered_drop,bench_virus_shard7_way0_toggle_pct,33.7
rse_top_not_steered_drop,bench_virus_shard7_way1_gid_rdata_change_pct,96.5
rse_top_not_steered_drop,bench_virus_shard7_way1_meta_rdata_change_pct,96.5
rse_top_not_steered_drop,bench_virus_shard7_way1_toggle_pct,33.7
rse_top_not_steered_drop,bench_virus_shard7_way2_gid_rdata_change_pct,90.4
rse_top_not_steered_drop,bench_virus_shard7_way2_meta_rdata_change_pct,90.4
rse_top_not_steered_drop,bench_virus_shard7_way2_toggle_pct,32.6
rse_top_not_steered_drop,bench_virus_shard7_way3_gid_rdata_change_pct,73.7
rse_top_not_steered_drop,bench_virus_shard7_way3_meta_rdata_change_pct,73.7
rse_top_not_steered_drop,bench_virus_shard7_way3_toggle_pct,31.7
rse_top_not_steered_drop,bench_virus_to_ns,3712
rse_top_not_steered_drop,bench_virus_way0_fill_pct_min,100
rse_top_not_steered_drop,bench_virus_way0_rdata_change_pct_min,97.9
rse_top_not_steered_drop,bench_virus_way0_toggle_pct_min,31.9
rse_top_not_steered_drop,bench_virus_way1_fill_pct_min,87.5
rse_top_not_steered_drop,bench_virus_way1_rdata_change_pct_min,95.7
rse_top_not_steered_drop,bench_virus_way1_toggle_pct_min,32.4
rse_top_not_steered_drop,bench_virus_way2_fill_pct_min,66.8
rse_top_not_steered_drop,bench_virus_way2_rdata_change_pct_min,87.7
rse_top_not_steered_drop,bench_virus_way2_toggle_pct_min,31.2
rse_top_not_steered_drop,bench_virus_way3_fill_pct_min,35.9
rse_top_not_steered_drop,bench_virus_way3_rdata_change_pct_min,65.5
rse_top_not_steered_drop,bench_virus_way3_toggle_pct_min,27
rse_top_not_steered_drop,bench_virus_window_cycles,512
rse_top_not_steered_drop,cell_area_um2,3308.07
rse_top_not_steered_drop,core_area_um2,33815.8
rse_top_not_steered_drop,die_area_um2,246075
rse_top_not_steered_drop,excepted_endpoints,372
rse_top_not_steered_drop,exceptions,20
rse_top_not_steered_drop,hold_slack_ns,0.004353
rse_top_not_steered_drop,max_delays_ns,23.3889
rse_top_not_steered_drop,period_ns,0.8889
rse_top_not_steered_drop,power_mw,254.711
rse_top_not_steered_drop,setup_slack_ns,0.112017
rse_top_not_steered_drop,synth_cells,11581
rse_top_not_steered_drop,timed_endpoints,23402
rse_top_not_steered_drop,wire_length_um,780525
