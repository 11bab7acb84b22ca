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
