run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
shard_place_1,rse_shard,3_place,-38.3,-150.3,-3.4,0 (tightest gcell 111%),not routed,12076
shard_place_2,rse_shard,3_place,3.1,0.0,-3.0,0 (tightest gcell 116%),not routed,12076
shard_place_3,rse_shard,3_place,-16.0,-72.3,-2.7,0 (tightest gcell 129%),not routed,12109
top_place_1,rse_top,3_place,-357.9,-8777.4,1.7,2350 tracks over 115% (tightest gcell 178%),not routed,189887
top_place_2,rse_top,3_place,-117.9,-3346.4,1.7,0 (tightest gcell 102%),not routed,189923
top_place_3,rse_top,3_place,-41.4,-41.4,4.6,0 (tightest gcell 102%),not routed,189967
