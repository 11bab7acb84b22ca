name,figure,value
rse_shard,bench_all_access_pct,100
rse_shard,bench_clear_cycles,6524
rse_shard,bench_cmd_cycles_max,223
rse_shard,bench_cycles,16965
rse_shard,bench_desc_latency_max,17
rse_shard,bench_hdr_per_kcycle,1000
rse_shard,bench_virus_from_ns,12587
rse_shard,bench_virus_to_ns,13212
rse_shard,cell_area_um2,4500.1
rse_shard,core_area_um2,24395.4
rse_shard,die_area_um2,24395.4
rse_shard,excepted_endpoints,0
rse_shard,exceptions,2
rse_shard,hold_slack_ns,0.005875
rse_shard,period_ns,0.8889
rse_shard,power_mw,26.2295
rse_shard,setup_slack_ns,0.061271
rse_shard,synth_cells,21536
rse_shard,timed_endpoints,26420
rse_shard,wire_length_um,395463
rse_top,bench_all_access_pct,100
rse_top,bench_clear_cycles,6524
rse_top,bench_cmd_cycles_max,223
rse_top,bench_cycles,16965
rse_top,bench_desc_latency_max,17
rse_top,bench_hdr_per_kcycle,1000
rse_top,bench_virus_from_ns,12587
rse_top,bench_virus_to_ns,13212
rse_top,cell_area_um2,4125.28
rse_top,core_area_um2,33695.9
rse_top,die_area_um2,249911
rse_top,excepted_endpoints,372
rse_top,exceptions,20
rse_top,hold_slack_ns,0.007709
rse_top,max_delays_ns,23.3889
rse_top,period_ns,0.8889
rse_top,power_mw,222.556
rse_top,setup_slack_ns,0.023729
rse_top,synth_cells,11597
rse_top,timed_endpoints,23398
rse_top,wire_length_um,774316
