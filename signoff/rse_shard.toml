# Barletta-RSE lookup shard: implementation
include = "signoff/rse_shard.limits.toml"
design = "designs/rse_shard.json"

[files]
synth = "build/rse_shard/synth/synth.v"
def = "build/rse_shard/flow/final.def"
gds = "build/rse_shard/flow/final.gds"

# scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains by location after placement, so the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/rse_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_shard.shift.sdc"]

# Shard port budgets: half the period on each side of the boundary, the
# other half being the top's register and its wire across the row
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.025, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/sram_power/fakeram_256x128.lib", typical = "build/sram_power/fakeram_256x128.lib", fast = "build/sram_power/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/sram_power/fakeram_256x64.lib", typical = "build/sram_power/fakeram_256x64.lib", fast = "build/sram_power/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# the rule table of the top, around the shard in the top's testbench
[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/sram_power/fakeram7_256x32.lib", typical = "build/sram_power/fakeram7_256x32.lib", fast = "build/sram_power/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

# shard hazards, on the shard alone
[[extra_bench]]
top = "rse_shard_tb"
files = ["tb/rse_shard_model_pkg.sv", "tb/rse_shard_tb_util.sv", "tb/rse_shard_tb.sv"]
plusargs = ["+test=latency", "+test=retry", "+test=walk", "+test=stash", "+test=in_flight",
            "+test=hold", "+test=clear", "+test=parity", "+test=reload_access", "+test=protocol"]

[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the shard has no reset synchronizer to bypass; the port keeps the test interface alike at both levels"

# a branch that no input reaches
[[coverage.exclude]]
module = "rse_insert_engine"
text = ["default: begin"]
reason = "the phase case of STATE_DECIDE lists every phase that follows a probe or a read; WRITE_LOC's PHASE_LOC goes to its write without one, and the eighth code is never assigned"
