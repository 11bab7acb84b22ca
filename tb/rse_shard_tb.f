rtl/rse_pkg.sv
rtl/rse_hash_pkg.sv
rtl/rse_clock_gate.sv
rtl/rse_sram_256x128.sv
rtl/rse_sram_256x64.sv
rtl/rse_bucket_hash.sv
rtl/rse_way.sv
rtl/rse_stash.sv
rtl/rse_hit_select.sv
rtl/rse_engine_reload.sv
rtl/rse_insert_engine.sv
rtl/rse_shard.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/rse_shard_model_pkg.sv
tb/rse_shard_tb_util.sv
tb/rse_shard_tb.sv
