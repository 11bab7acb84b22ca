# Lookup shard sources, packages first
rse_pkg.sv
rse_hash_pkg.sv
rse_clock_gate.sv
rse_sram_256x128.sv
rse_sram_256x64.sv
rse_bucket_hash.sv
rse_way.sv
rse_stash.sv
rse_hit_select.sv
rse_engine_reload.sv
rse_insert_engine.sv
rse_shard.sv
