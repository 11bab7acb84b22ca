{
  "top": "rse_shard",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_hash_pkg.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_sram_256x128.sv",
    "rtl/rse_sram_256x64.sv",
    "rtl/rse_bucket_hash.sv",
    "rtl/rse_way.sv",
    "rtl/rse_stash.sv",
    "rtl/rse_hit_select.sv",
    "rtl/rse_engine_reload.sv",
    "rtl/rse_insert_engine.sv",
    "rtl/rse_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rse_tb",
    "files": [
      "rtl/rse_sync.sv",
      "rtl/rse_reset_sync.sv",
      "rtl/rse_reset_ctrl.sv",
      "rtl/rse_sram_256x32.sv",
      "rtl/rse_ingress.sv",
      "rtl/rse_parser.sv",
      "rtl/rse_dispatch.sv",
      "rtl/rse_merge.sv",
      "rtl/rse_rules.sv",
      "rtl/rse_outq.sv",
      "rtl/rse_maint.sv",
      "rtl/rse_cdc.sv",
      "rtl/rse_csr.sv",
      "rtl/rse_top.sv",
      "tb/rse_ref_pkg.sv",
      "tb/rse_tb_hdr_pkg.sv",
      "tb/rse_tb_check_pkg.sv",
      "tb/rse_tb_if.sv",
      "tb/rse_tb_env_pkg.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=parser",
      "+test=backpressure",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=single_key",
      "+test=rules",
      "+test=reload",
      "+test=stash_parity"
    ],
    "data": [
      "tests/cases/parser_vectors.hex"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rse_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_shard/config.mk",
    "sdc": [
      "constraints/rse_shard.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
