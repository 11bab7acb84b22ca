# Barletta-RSE engine top: implementation
include = "signoff/rse_top.limits.toml"
design = "design.json"

[files]
synth = "build/rse_top/synth/synth.v"
def = "build/rse_top/flow/final.def"
gds = "build/rse_top/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the hardened shard, eight copies
[[macro]]
name = "rse_shard"
lef = "build/rse_shard/flow/results/asap7/rse_shard/base/rse_shard.lef"
gds = "build/rse_shard/flow/final.gds"
lib = { slow = "build/rse_shard/flow/results/asap7/rse_shard/base/rse_shard_slow.lib", typical = "build/rse_shard/flow/results/asap7/rse_shard/base/rse_shard_typical.lib", fast = "build/rse_shard/flow/results/asap7/rse_shard/base/rse_shard_fast.lib" }

[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# The shard is a hardened block with a sign-off of its own, whose mutants
# are drawn there and caught by its unit testbench as well as by this one.
[[mutants.keep]]
module = "rse_shard"
reason = "hardened block, mutated in its own sign-off"
