rtl/rse_pkg.sv
rtl/rse_hash_pkg.sv
rtl/rse_sync.sv
rtl/rse_reset_sync.sv
rtl/rse_reset_ctrl.sv
rtl/rse_clock_gate.sv
rtl/rse_sram_256x128.sv
rtl/rse_sram_256x64.sv
rtl/rse_sram_256x32.sv
rtl/rse_bucket_hash.sv
rtl/rse_way.sv
rtl/rse_stash.sv
rtl/rse_hit_select.sv
rtl/rse_engine_reload.sv
rtl/rse_insert_engine.sv
rtl/rse_shard.sv
rtl/rse_ingress.sv
rtl/rse_parser.sv
rtl/rse_dispatch.sv
rtl/rse_merge.sv
rtl/rse_rules.sv
rtl/rse_outq.sv
rtl/rse_maint.sv
rtl/rse_cdc.sv
rtl/rse_csr.sv
rtl/rse_top.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/rse_ref_pkg.sv
tb/rse_tb_hdr_pkg.sv
tb/rse_tb_check_pkg.sv
tb/rse_tb_if.sv
tb/rse_tb_env_pkg.sv
tb/rse_tb.sv
