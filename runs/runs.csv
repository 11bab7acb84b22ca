run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
shard_place_1,rse_shard,3_place,-38.3,-150.3,-3.4,0 (tightest gcell 111%),not routed,12076
shard_place_2,rse_shard,3_place,3.1,0.0,-3.0,0 (tightest gcell 116%),not routed,12076
shard_place_3,rse_shard,3_place,-16.0,-72.3,-2.7,0 (tightest gcell 129%),not routed,12109
top_place_1,rse_top,3_place,-357.9,-8777.4,1.7,2350 tracks over 115% (tightest gcell 178%),not routed,189887
top_place_2,rse_top,3_place,-117.9,-3346.4,1.7,0 (tightest gcell 102%),not routed,189923
top_place_3,rse_top,3_place,-41.4,-41.4,4.6,0 (tightest gcell 102%),not routed,189967
shard_cts_1,rse_shard,4_cts,26.2,0.0,10.0,not routed,not routed,12390
shard_cts_2,rse_shard,4_cts,29.7,0.0,10.0,not routed,not routed,12450
shard_cts_3,rse_shard,4_cts,41.2,0.0,10.0,not routed,not routed,12343
shard_route_1,rse_shard,6_final,37.5,0.0,6.8,97 tracks over adjusted capacity (tightest gcell 113%),6,12492
shard_route_2,rse_shard,5_route,not extracted,not extracted,not extracted,112 tracks over adjusted capacity (tightest gcell 110%),6,13042
shard_route_3,rse_shard,6_final,44.1,0.0,1.6,149 tracks over adjusted capacity (tightest gcell 111%),0,13095
shard_route_4,rse_shard,6_final,36.6,0.0,6.5,181 tracks over adjusted capacity (tightest gcell 111%),0,12973
shard_route_5,rse_shard,6_final,25.9,0.0,6.1,162 tracks over adjusted capacity (tightest gcell 111%),0,12973
shard_place_4,rse_shard,3_place,-92.2,-2152.0,-4.3,0 (tightest gcell 108%),not routed,12647
top_place_4,rse_top,3_place,36.9,0.0,1.7,0 (tightest gcell 102%),not routed,198609
shard_route_6,rse_shard,6_final,61.3,0.0,5.9,544 tracks over capacity after global routing,0,13020
top_route_1,rse_top,6_final,-59.2,-455.9,5.9,not kept,0,not kept
top_route_2,rse_top,6_final,34.3,0.0,8.4,not kept,0,not kept
top_route_3,rse_top,6_final,-77.0,-2396.7,4.6,87 tracks over capacity (504406 in the first routes),0,not kept
top_route_4,rse_top,6_final,-68.2,-1906.2,2.7,not kept,0,not kept
top_route_5,rse_top,6_final,13.5,0.0,4.7,119 tracks over capacity (445695 in the first routes),0,199857
top_route_6,rse_top,6_final,15.3,0.0,7.7,78 tracks over capacity (445342 in the first routes),0,199729
top_route_7,rse_top,6_final,15.6,0.0,4.7,not kept,0,not kept
top_route_8,rse_top,5_route,not extracted,not extracted,not extracted,not kept,27773,not kept
shard_route_7,rse_shard,5_1_grt,not kept,not kept,not kept,32076 tracks over capacity (103008 in the first routes),not routed,not kept
shard_route_8,rse_shard,5_route,not kept,not kept,not kept,938 tracks over capacity (38114 in the first routes),not kept,not kept
shard_route_10,rse_shard,5_route,25.6 (global route),0.0,not kept,86 tracks over capacity (44660 in the first routes),0,not kept
shard_route_9,rse_shard,6_final,58.2,0.0,3.5,131 tracks over capacity (41153 in the first routes),0,12966
shard_route_11,rse_shard,6_final,58.2,0.0,3.5,131 tracks over capacity (41153 in the first routes),0,12966
shard_route_12,rse_shard,6_final,52.9,0.0,6.7,986 tracks over capacity,0,12978
top_route_9,rse_top,6_final,79.8,0.0,1.9,30 tracks over capacity (474796 in the first routes),0,not kept
top_route_10,rse_top,6_final,-5.4,-6.0,1.9,not kept,0,not kept
top_route_11,rse_top,6_final,32.9,0.0,1.9,30 tracks over capacity (474796 in the first routes),0,not kept
top_route_12,rse_top,6_final,32.9,0.0,12.0,30 tracks over capacity (474796 in the first routes),0,199355
shard_route_13,rse_shard,6_final,58.2,0.0,10.0,131 tracks over capacity (41153 in the first routes),0,13038
top_route_13,rse_top,6_final,-75.6,-765.3,12.2,493804 in the first routes,not kept,not kept
top_route_14,rse_top,6_final,62.9,0.0,12.0,30 tracks over capacity (474796 in the first routes),0,199355
shard_route_14,rse_shard,6_final,58.2,0.0,10.0,131 tracks over capacity (41153 in the first routes),0,12968
top_route_15,rse_top,6_final,4.4,0.0,11.8,29 tracks over capacity (503928 in the first routes),0,not kept
top_route_16,rse_top,6_final,26.4,0.0,11.9,28 tracks over capacity (503861 in the first routes),0,not kept
top_route_17,rse_top,6_final,48.6,0.0,12.1,72 tracks over capacity (435238 in the first routes),0,not kept
top_route_18,rse_top,6_final,57.4,0.0,12.3,20 tracks over capacity (506175 in the first routes),0,199362
shard_hold_b,rse_shard,6_final,51.0,0.0,not kept,not kept,not read,not kept
shard_hold_e,rse_shard,6_final,63.0,0.0,4.6,767 tracks over capacity (49537 in the first routes),0,12879
shard_hold_p1,rse_shard,6_final,59.3,0.0,2.7,832 tracks over capacity (52237 in the first routes),not read,12860
shard_hold_s2,rse_shard,6_final,47.8,0.0,7.1,475 tracks over capacity (48899 in the first routes),not read,12789
shard_hold_v2,rse_shard,6_final,66.2,0.0,not kept,not kept,not read,not kept
shard_hold_r2,rse_shard,6_final,61.2,0.0,not kept,not kept,not read,not kept
shard_hold_r3,rse_shard,6_final,49.9,0.0,not kept,not kept,not read,not kept
top_hold_main1,rse_top,6_final,58.3,0.0,3.9,not kept,not read,not kept
top_hold_t2,rse_top,6_final,57.6,0.0,3.9,55 tracks over capacity (513283 in the first routes),not read,199271
top_hold_t3,rse_top,6_final,61.5,0.0,3.9,33 tracks over capacity (512646 in the first routes),not read,199053
top_hold_t4,rse_top,6_final,59.5,0.0,7.4,103 tracks over capacity (507172 in the first routes),not read,198739
top_hold_t5,rse_top,6_final,66.9,0.0,7.4,103 tracks over capacity (507172 in the first routes),not read,198862
top_hold_t6,rse_top,6_final,61.2,0.0,7.4,103 tracks over capacity (507172 in the first routes),not read,198863
shard_route_15,rse_shard,6_final,63.0,0.0,4.6,767 tracks over capacity (49537 in the first routes),0,12879
top_route_19,rse_top,6_final,74.8,0.0,2.2,137 tracks over capacity (516920 in the first routes),0,198916
outline_s1,rse_shard,6_final,86.4,0.0,8.8,548 tracks over capacity (57982 in the first routes); 83 after repair,not read,12907
outline_s2,rse_shard,6_final,60.5,0.0,7.5,486 tracks over capacity (52934 in the first routes),not read,12902
outline_s4,rse_shard,6_final,91.1,0.0,4.0,145 tracks over capacity (54474 in the first routes); 103 after repair,not read,12914
outline_s5,rse_shard,6_final,52.6,0.0,3.9,727 tracks over capacity (52248 in the first routes); 106 after repair,0,12932
outline_s7,rse_shard,6_final,74.0,0.0,7.1,778 tracks over capacity (54302 in the first routes); 133 after repair,0,12911
outline_s8,rse_shard,6_final,55.3,0.0,6.6,146 tracks over capacity (55175 in the first routes); 80 after repair,0,12906
outline_s9,rse_shard,6_final,72.8,0.0,3.3,624 tracks over capacity (51165 in the first routes); 47 after repair,0,12910
outline_s11,rse_shard,6_final,69.1,0.0,3.4,652 tracks over capacity (51381 in the first routes); 68 after repair,0,12879
outline_s12,rse_shard,6_final,81.7,0.0,3.3,610 tracks over capacity (52399 in the first routes); 42 after repair,0,12910
outline_s16,rse_shard,6_final,57.8,0.0,3.5,86 tracks over capacity (48493 in the first routes); 51 after repair,0,12885
shard_route_16,rse_shard,6_final,71.8,0.0,3.1,505 tracks over capacity (51078 in the first routes); 49 after repair,0,12887
outline_t2,rse_top,6_final,73.7,0.0,6.0,70 tracks over capacity (486578 in the first routes); 61 after repair,not read,194950
outline_t3,rse_top,6_final,53.4,0.0,5.3,68 tracks over capacity (494701 in the first routes); 64 after repair,0,195051
outline_t4,rse_top,6_final,88.6,0.0,6.2,76 tracks over capacity (488027 in the first routes); 29 after repair,not read,195179
outline_t5,rse_top,6_final,80.0,0.0,5.7,104 tracks over capacity (489536 in the first routes); 77 after repair,0,194965
outline_t6,rse_top,6_final,119.4,0.0,3.8,127 tracks over capacity (482355 in the first routes); 21 after repair,0,194941
top_route_20,rse_top,6_final,114.1,0.0,4.7,127 tracks over capacity (482355 in the first routes); 21 after repair,0,194941
top_eco_1,rse_top_not_steered_drop,6_final,114.0,0.0,4.7,incremental: 37 nets routed again; no overflow,0,194943
shard_route_17,rse_shard,6_final,53.8,0.0,4.1,98 tracks over capacity (50834 in the first routes); 48 after repair,0,12893
shard_route_18,rse_shard,6_final,65.6,0.0,4.1,98 tracks over capacity (50834 in the first routes); 48 after repair,0,12893
shard_route_20,rse_shard,6_final,74.5,0.0,4.1,98 tracks over capacity (50834 in the first routes); 48 after repair,0,12893
top_route_22,rse_top,6_final,30.6,0.0,5.6,546 tracks over capacity (375115 in the first routes),0,195080
top_route_23,rse_top,6_final,60.1,0.0,5.5,not read,0,195045
top_route_24,rse_top,6_final,25.9,0.0,4.6,178 tracks over capacity (376050 in the first routes); 169 after repair,0,195076
top_route_25,rse_top,6_final,52.0,0.0,3.6,178 tracks over capacity (376050 in the first routes); 169 after repair,0,195075
top_route_27,rse_top,6_final,51.8,0.0,3.6,178 tracks over capacity (376050 in the first routes); 169 after repair,0,195075
top_route_29,rse_top,6_final,51.8,0.0,6.2,178 tracks over capacity (376050 in the first routes); 169 after repair,0,195076
top_route_30,rse_top,6_final,72.7,0.0,10.4,113 tracks over capacity (367154 in the first routes); 78 after repair,0,195091
shard_route_21,rse_shard,6_final,75.0,0.0,7.9,99 tracks over capacity (51252 in the first routes); 51 after repair,0,12863
top_route_31,rse_top,6_final,88.9,0.0,9.2,115 tracks over capacity (464171 in the first routes); 136 after repair,0,194889
shard_route_22,rse_shard,6_final,75.0,0.0,7.9,99 tracks over capacity (51252 in the first routes); 51 after repair,0,12863
shard_route_24,rse_shard,6_final,74.8,0.0,7.9,101 tracks over capacity (50283 in the first routes); 54 after repair,0,12867
shard_route_23,rse_shard,6_final,75.0,0.0,7.9,99 tracks over capacity (51252 in the first routes); 51 after repair,0,12863
shard_route_25,rse_shard,6_final,63.9,0.0,8.8,771 tracks over capacity (51310 in the first routes); 108 after repair,0,12810
top_route_32,rse_top,6_final,91.2,0.0,10.2,91 tracks over capacity (436874 in the first routes); 49 after repair,0,194910
top_route_34,rse_top,6_final,30.8,0.0,8.0,62 tracks over capacity (374325 in the first routes); 39 after repair,0,194912
