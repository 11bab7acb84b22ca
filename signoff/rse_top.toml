# Barletta-RSE engine top: implementation
include = "signoff/rse_top.limits.toml"
design = "design.json"

# the routed shard's views; the landing checks give the placed shard's
[vars]
shard_views = "build/rse_shard/flow/results/asap7/rse_shard/base/final"

[files]
synth = "build/rse_top/synth/synth.v"
def = "build/rse_top/flow/final.def"
gds = "build/rse_top/flow/final.gds"

# scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains by location after placement, so the RTL ties scan_out low"

# header bytes 0 to 11, 15, 19, 21 and 22, 25 and 26, 28 and 29, 58 and 59,
# 65, 69, 75 and 76, 79, 124 and 125, which no header form reads
[[allow]]
what = "unread_input"
names = [
    "hdr_data[16]", "hdr_data[17]", "hdr_data[18]", "hdr_data[19]", "hdr_data[20]",
    "hdr_data[21]", "hdr_data[22]", "hdr_data[23]", "hdr_data[24]", "hdr_data[25]",
    "hdr_data[26]", "hdr_data[27]", "hdr_data[28]", "hdr_data[29]", "hdr_data[30]",
    "hdr_data[31]", "hdr_data[384]", "hdr_data[385]", "hdr_data[386]", "hdr_data[387]",
    "hdr_data[388]", "hdr_data[389]", "hdr_data[390]", "hdr_data[391]", "hdr_data[408]",
    "hdr_data[409]", "hdr_data[410]", "hdr_data[411]", "hdr_data[412]", "hdr_data[413]",
    "hdr_data[414]", "hdr_data[415]", "hdr_data[416]", "hdr_data[417]", "hdr_data[418]",
    "hdr_data[419]", "hdr_data[420]", "hdr_data[421]", "hdr_data[422]", "hdr_data[423]",
    "hdr_data[464]", "hdr_data[465]", "hdr_data[466]", "hdr_data[467]", "hdr_data[468]",
    "hdr_data[469]", "hdr_data[470]", "hdr_data[471]", "hdr_data[496]", "hdr_data[497]",
    "hdr_data[498]", "hdr_data[499]", "hdr_data[500]", "hdr_data[501]", "hdr_data[502]",
    "hdr_data[503]", "hdr_data[544]", "hdr_data[545]", "hdr_data[546]", "hdr_data[547]",
    "hdr_data[548]", "hdr_data[549]", "hdr_data[550]", "hdr_data[551]", "hdr_data[552]",
    "hdr_data[553]", "hdr_data[554]", "hdr_data[555]", "hdr_data[556]", "hdr_data[557]",
    "hdr_data[558]", "hdr_data[559]", "hdr_data[784]", "hdr_data[785]", "hdr_data[786]",
    "hdr_data[787]", "hdr_data[788]", "hdr_data[789]", "hdr_data[790]", "hdr_data[791]",
    "hdr_data[792]", "hdr_data[793]", "hdr_data[794]", "hdr_data[795]", "hdr_data[796]",
    "hdr_data[797]", "hdr_data[798]", "hdr_data[799]", "hdr_data[808]", "hdr_data[809]",
    "hdr_data[810]", "hdr_data[811]", "hdr_data[812]", "hdr_data[813]", "hdr_data[814]",
    "hdr_data[815]", "hdr_data[816]", "hdr_data[817]", "hdr_data[818]", "hdr_data[819]",
    "hdr_data[820]", "hdr_data[821]", "hdr_data[822]", "hdr_data[823]", "hdr_data[840]",
    "hdr_data[841]", "hdr_data[842]", "hdr_data[843]", "hdr_data[844]", "hdr_data[845]",
    "hdr_data[846]", "hdr_data[847]", "hdr_data[848]", "hdr_data[849]", "hdr_data[850]",
    "hdr_data[851]", "hdr_data[852]", "hdr_data[853]", "hdr_data[854]", "hdr_data[855]",
    "hdr_data[864]", "hdr_data[865]", "hdr_data[866]", "hdr_data[867]", "hdr_data[868]",
    "hdr_data[869]", "hdr_data[870]", "hdr_data[871]", "hdr_data[896]", "hdr_data[897]",
    "hdr_data[898]", "hdr_data[899]", "hdr_data[900]", "hdr_data[901]", "hdr_data[902]",
    "hdr_data[903]", "hdr_data[928]", "hdr_data[929]", "hdr_data[930]", "hdr_data[931]",
    "hdr_data[932]", "hdr_data[933]", "hdr_data[934]", "hdr_data[935]", "hdr_data[936]",
    "hdr_data[937]", "hdr_data[938]", "hdr_data[939]", "hdr_data[940]", "hdr_data[941]",
    "hdr_data[942]", "hdr_data[943]", "hdr_data[944]", "hdr_data[945]", "hdr_data[946]",
    "hdr_data[947]", "hdr_data[948]", "hdr_data[949]", "hdr_data[950]", "hdr_data[951]",
    "hdr_data[952]", "hdr_data[953]", "hdr_data[954]", "hdr_data[955]", "hdr_data[956]",
    "hdr_data[957]", "hdr_data[958]", "hdr_data[959]", "hdr_data[960]", "hdr_data[961]",
    "hdr_data[962]", "hdr_data[963]", "hdr_data[964]", "hdr_data[965]", "hdr_data[966]",
    "hdr_data[967]", "hdr_data[968]", "hdr_data[969]", "hdr_data[970]", "hdr_data[971]",
    "hdr_data[972]", "hdr_data[973]", "hdr_data[974]", "hdr_data[975]", "hdr_data[976]",
    "hdr_data[977]", "hdr_data[978]", "hdr_data[979]", "hdr_data[980]", "hdr_data[981]",
    "hdr_data[982]", "hdr_data[983]", "hdr_data[984]", "hdr_data[985]", "hdr_data[986]",
    "hdr_data[987]", "hdr_data[988]", "hdr_data[989]", "hdr_data[990]", "hdr_data[991]",
    "hdr_data[992]", "hdr_data[993]", "hdr_data[994]", "hdr_data[995]", "hdr_data[996]",
    "hdr_data[997]", "hdr_data[998]", "hdr_data[999]", "hdr_data[1000]", "hdr_data[1001]",
    "hdr_data[1002]", "hdr_data[1003]", "hdr_data[1004]", "hdr_data[1005]", "hdr_data[1006]",
    "hdr_data[1007]", "hdr_data[1008]", "hdr_data[1009]", "hdr_data[1010]", "hdr_data[1011]",
    "hdr_data[1012]", "hdr_data[1013]", "hdr_data[1014]", "hdr_data[1015]", "hdr_data[1016]",
    "hdr_data[1017]", "hdr_data[1018]", "hdr_data[1019]", "hdr_data[1020]", "hdr_data[1021]",
    "hdr_data[1022]", "hdr_data[1023]"
]
reason = "no header form reads these bytes of the window (Barletta-RSE interface, Header forms): the Ethernet addresses, and fields such as lengths, checksums and flow labels"

# descriptor bits 7:0 are reserved
[[allow]]
what = "constant_output"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]"]
reason = "bits 7:0 of the descriptor are reserved and always 0 (Barletta-RSE interface, Descriptor fields)"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.m_req", "u_cdc.c_ack", "u_cdc.c_down"]
reason = "the request, its acknowledge and the core-down flag each cross through a two-flop synchronizer (Barletta-RSE specification, Clocks)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.m_hold"]
reason = "the request's write flag, address and data are held from the request's edge until its acknowledge, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.c_rdata", "u_cdc.c_err"]
reason = "read data and the error are held from the answer until the next request, and the management side takes them only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset asserts asynchronously and is released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
reason = "the management reset asserts asynchronously and is released through its two-flop synchronizer"

[[mode]]
name = "func"
sdc = ["constraints/rse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/sram_power/fakeram7_256x32.lib", typical = "build/sram_power/fakeram7_256x32.lib", fast = "build/sram_power/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/sram_power/fakeram_256x128.lib", typical = "build/sram_power/fakeram_256x128.lib", fast = "build/sram_power/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/sram_power/fakeram_256x64.lib", typical = "build/sram_power/fakeram_256x64.lib", fast = "build/sram_power/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# the hardened shard, eight copies
[[macro]]
name = "rse_shard"
lef = "$shard_views/rse_shard.lef"
gds = "build/rse_shard/flow/final.gds"
lib = { slow = "$shard_views/rse_shard_slow.lib", typical = "$shard_views/rse_shard_typical.lib", fast = "$shard_views/rse_shard_fast.lib" }

[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# Bump feed points, one on the M9 strap under each bump. Generated by
# scripts/bump_sources.py from the top's DEF: do not edit by hand.
[power.sources]
VDD = [
    ["M9", 20.2, 25], ["M9", 120.2, 25], ["M9", 220.2, 25], ["M9", 320.2, 25],
    ["M9", 420.2, 25], ["M9", 520.2, 25], ["M9", 620.2, 25], ["M9", 70.2, 75],
    ["M9", 170.2, 75], ["M9", 270.2, 75], ["M9", 370.2, 75], ["M9", 470.2, 75],
    ["M9", 570.2, 75], ["M9", 20.2, 125], ["M9", 120.2, 125], ["M9", 220.2, 125],
    ["M9", 320.2, 125], ["M9", 420.2, 125], ["M9", 520.2, 125], ["M9", 620.2, 125],
    ["M9", 70.2, 175], ["M9", 170.2, 175], ["M9", 270.2, 175], ["M9", 370.2, 175],
    ["M9", 470.2, 175], ["M9", 570.2, 175], ["M9", 20.2, 225], ["M9", 120.2, 225],
    ["M9", 220.2, 225], ["M9", 320.2, 225], ["M9", 420.2, 225], ["M9", 520.2, 225],
    ["M9", 620.2, 225], ["M9", 70.2, 275], ["M9", 170.2, 275], ["M9", 270.2, 275],
    ["M9", 370.2, 275], ["M9", 470.2, 275], ["M9", 570.2, 275], ["M9", 20.2, 325],
    ["M9", 120.2, 325], ["M9", 220.2, 325], ["M9", 320.2, 325], ["M9", 420.2, 325],
    ["M9", 520.2, 325], ["M9", 620.2, 325],
]
VSS = [
    ["M9", 78.2, 25], ["M9", 178.2, 25], ["M9", 278.2, 25], ["M9", 378.2, 25],
    ["M9", 478.2, 25], ["M9", 578.2, 25], ["M9", 28.2, 75], ["M9", 128.2, 75],
    ["M9", 228.2, 75], ["M9", 328.2, 75], ["M9", 428.2, 75], ["M9", 528.2, 75],
    ["M9", 628.2, 75], ["M9", 78.2, 125], ["M9", 178.2, 125], ["M9", 278.2, 125],
    ["M9", 378.2, 125], ["M9", 478.2, 125], ["M9", 578.2, 125], ["M9", 28.2, 175],
    ["M9", 128.2, 175], ["M9", 228.2, 175], ["M9", 328.2, 175], ["M9", 428.2, 175],
    ["M9", 528.2, 175], ["M9", 628.2, 175], ["M9", 78.2, 225], ["M9", 178.2, 225],
    ["M9", 278.2, 225], ["M9", 378.2, 225], ["M9", 478.2, 225], ["M9", 578.2, 225],
    ["M9", 28.2, 275], ["M9", 128.2, 275], ["M9", 228.2, 275], ["M9", 328.2, 275],
    ["M9", 428.2, 275], ["M9", 528.2, 275], ["M9", 628.2, 275], ["M9", 78.2, 325],
    ["M9", 178.2, 325], ["M9", 278.2, 325], ["M9", 378.2, 325], ["M9", 478.2, 325],
    ["M9", 578.2, 325],
]

# The shard is a hardened block with a sign-off of its own, whose mutants
# are drawn there and caught by its unit testbench as well as by this one.
[[mutants.keep]]
module = "rse_shard"
reason = "hardened block, mutated in its own sign-off"

# branches that no input reaches at this level
[[coverage.exclude]]
module = "rse_cdc"
text = ["default: begin"]
reason = "both handshake state registers are reset to their idle state and only ever take their three named states"

[[coverage.exclude]]
module = "rse_csr"
text = ["default: begin"]
reason = "the state register is reset to S_IDLE and only ever takes its three named states"

[[coverage.exclude]]
module = "rse_insert_engine"
text = ["default: begin"]
reason = "the top sends a shard only opcodes 1 to 7 and ends any other CMD with BAD itself; the phase case of STATE_DECIDE lists every phase that follows a probe or a read, WRITE_LOC's PHASE_LOC goes to its write without one, and the eighth code is never assigned"
