# Engine top sources, packages first; the shard is read for its ports only
rse_pkg.sv
rse_hash_pkg.sv
rse_clock_gate.sv
rse_sync.sv
rse_reset_sync.sv
rse_reset_ctrl.sv
rse_sram_256x32.sv
rse_ingress.sv
rse_parser.sv
rse_dispatch.sv
rse_merge.sv
rse_rules.sv
rse_outq.sv
rse_maint.sv
rse_cdc.sv
rse_csr.sv
rse_shard.sv
rse_top.sv
