# Barletta-RSE engine top: implementation
include = ["signoff/rse_top.limits.toml", "signoff/rse_top.common.toml"]
design = "design.json"

# the routed shard's views and the top's layout; the landing checks give the
# placed shard's views
[vars]
shard_views = "build/rse_shard/flow/results/asap7/rse_shard/base/final"
top_flow = "build/rse_top/flow"

[files]
synth = "build/rse_top/synth/synth.v"
def = "$top_flow/final.def"
gds = "$top_flow/final.gds"
