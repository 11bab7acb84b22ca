# Barletta-RSE engine top: settings of every layout of the top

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

# Bump feed points on the M9 straps under each bump's pad. Generated by
# scripts/bump_sources.py from the top's DEF: do not edit by hand.
[power.sources]
VDD = [
    ["M9", 20, 19], ["M9", 20, 25], ["M9", 20, 31], ["M9", 26, 19],
    ["M9", 26, 25], ["M9", 26, 31], ["M9", 32, 19], ["M9", 32, 25],
    ["M9", 32, 31], ["M9", 122, 19], ["M9", 122, 25], ["M9", 122, 31],
    ["M9", 128, 19], ["M9", 128, 25], ["M9", 128, 31], ["M9", 218, 19],
    ["M9", 218, 25], ["M9", 218, 31], ["M9", 224, 19], ["M9", 224, 25],
    ["M9", 224, 31], ["M9", 230, 19], ["M9", 230, 25], ["M9", 230, 31],
    ["M9", 320, 19], ["M9", 320, 25], ["M9", 320, 31], ["M9", 326, 19],
    ["M9", 326, 25], ["M9", 326, 31], ["M9", 332, 19], ["M9", 332, 25],
    ["M9", 332, 31], ["M9", 422, 19], ["M9", 422, 25], ["M9", 422, 31],
    ["M9", 428, 19], ["M9", 428, 25], ["M9", 428, 31], ["M9", 518, 19],
    ["M9", 518, 25], ["M9", 518, 31], ["M9", 524, 19], ["M9", 524, 25],
    ["M9", 524, 31], ["M9", 530, 19], ["M9", 530, 25], ["M9", 530, 31],
    ["M9", 620, 19], ["M9", 620, 25], ["M9", 620, 31], ["M9", 626, 19],
    ["M9", 626, 25], ["M9", 626, 31], ["M9", 632, 19], ["M9", 632, 25],
    ["M9", 632, 31], ["M9", 68, 69], ["M9", 68, 75], ["M9", 68, 81],
    ["M9", 74, 69], ["M9", 74, 75], ["M9", 74, 81], ["M9", 80, 69],
    ["M9", 80, 75], ["M9", 80, 81], ["M9", 170, 69], ["M9", 170, 75],
    ["M9", 170, 81], ["M9", 176, 69], ["M9", 176, 75], ["M9", 176, 81],
    ["M9", 182, 69], ["M9", 182, 75], ["M9", 182, 81], ["M9", 272, 69],
    ["M9", 272, 75], ["M9", 272, 81], ["M9", 278, 69], ["M9", 278, 75],
    ["M9", 278, 81], ["M9", 368, 69], ["M9", 368, 75], ["M9", 368, 81],
    ["M9", 374, 69], ["M9", 374, 75], ["M9", 374, 81], ["M9", 380, 69],
    ["M9", 380, 75], ["M9", 380, 81], ["M9", 470, 69], ["M9", 470, 75],
    ["M9", 470, 81], ["M9", 476, 69], ["M9", 476, 75], ["M9", 476, 81],
    ["M9", 482, 69], ["M9", 482, 75], ["M9", 482, 81], ["M9", 572, 69],
    ["M9", 572, 75], ["M9", 572, 81], ["M9", 578, 69], ["M9", 578, 75],
    ["M9", 578, 81], ["M9", 20, 119], ["M9", 20, 125], ["M9", 20, 131],
    ["M9", 26, 119], ["M9", 26, 125], ["M9", 26, 131], ["M9", 32, 119],
    ["M9", 32, 125], ["M9", 32, 131], ["M9", 122, 119], ["M9", 122, 125],
    ["M9", 122, 131], ["M9", 128, 119], ["M9", 128, 125], ["M9", 128, 131],
    ["M9", 218, 119], ["M9", 218, 125], ["M9", 218, 131], ["M9", 224, 119],
    ["M9", 224, 125], ["M9", 224, 131], ["M9", 230, 119], ["M9", 230, 125],
    ["M9", 230, 131], ["M9", 320, 119], ["M9", 320, 125], ["M9", 320, 131],
    ["M9", 326, 119], ["M9", 326, 125], ["M9", 326, 131], ["M9", 332, 119],
    ["M9", 332, 125], ["M9", 332, 131], ["M9", 422, 119], ["M9", 422, 125],
    ["M9", 422, 131], ["M9", 428, 119], ["M9", 428, 125], ["M9", 428, 131],
    ["M9", 518, 119], ["M9", 518, 125], ["M9", 518, 131], ["M9", 524, 119],
    ["M9", 524, 125], ["M9", 524, 131], ["M9", 530, 119], ["M9", 530, 125],
    ["M9", 530, 131], ["M9", 620, 119], ["M9", 620, 125], ["M9", 620, 131],
    ["M9", 626, 119], ["M9", 626, 125], ["M9", 626, 131], ["M9", 632, 119],
    ["M9", 632, 125], ["M9", 632, 131], ["M9", 68, 169], ["M9", 68, 175],
    ["M9", 68, 181], ["M9", 74, 169], ["M9", 74, 175], ["M9", 74, 181],
    ["M9", 80, 169], ["M9", 80, 175], ["M9", 80, 181], ["M9", 170, 169],
    ["M9", 170, 175], ["M9", 170, 181], ["M9", 176, 169], ["M9", 176, 175],
    ["M9", 176, 181], ["M9", 182, 169], ["M9", 182, 175], ["M9", 182, 181],
    ["M9", 272, 169], ["M9", 272, 175], ["M9", 272, 181], ["M9", 278, 169],
    ["M9", 278, 175], ["M9", 278, 181], ["M9", 368, 169], ["M9", 368, 175],
    ["M9", 368, 181], ["M9", 374, 169], ["M9", 374, 175], ["M9", 374, 181],
    ["M9", 380, 169], ["M9", 380, 175], ["M9", 380, 181], ["M9", 470, 169],
    ["M9", 470, 175], ["M9", 470, 181], ["M9", 476, 169], ["M9", 476, 175],
    ["M9", 476, 181], ["M9", 482, 169], ["M9", 482, 175], ["M9", 482, 181],
    ["M9", 572, 169], ["M9", 572, 175], ["M9", 572, 181], ["M9", 578, 169],
    ["M9", 578, 175], ["M9", 578, 181], ["M9", 20, 219], ["M9", 20, 225],
    ["M9", 20, 231], ["M9", 26, 219], ["M9", 26, 225], ["M9", 26, 231],
    ["M9", 32, 219], ["M9", 32, 225], ["M9", 32, 231], ["M9", 122, 219],
    ["M9", 122, 225], ["M9", 122, 231], ["M9", 128, 219], ["M9", 128, 225],
    ["M9", 128, 231], ["M9", 218, 219], ["M9", 218, 225], ["M9", 218, 231],
    ["M9", 224, 219], ["M9", 224, 225], ["M9", 224, 231], ["M9", 230, 219],
    ["M9", 230, 225], ["M9", 230, 231], ["M9", 320, 219], ["M9", 320, 225],
    ["M9", 320, 231], ["M9", 326, 219], ["M9", 326, 225], ["M9", 326, 231],
    ["M9", 332, 219], ["M9", 332, 225], ["M9", 332, 231], ["M9", 422, 219],
    ["M9", 422, 225], ["M9", 422, 231], ["M9", 428, 219], ["M9", 428, 225],
    ["M9", 428, 231], ["M9", 518, 219], ["M9", 518, 225], ["M9", 518, 231],
    ["M9", 524, 219], ["M9", 524, 225], ["M9", 524, 231], ["M9", 530, 219],
    ["M9", 530, 225], ["M9", 530, 231], ["M9", 620, 219], ["M9", 620, 225],
    ["M9", 620, 231], ["M9", 626, 219], ["M9", 626, 225], ["M9", 626, 231],
    ["M9", 632, 219], ["M9", 632, 225], ["M9", 632, 231], ["M9", 68, 269],
    ["M9", 68, 275], ["M9", 68, 281], ["M9", 74, 269], ["M9", 74, 275],
    ["M9", 74, 281], ["M9", 80, 269], ["M9", 80, 275], ["M9", 80, 281],
    ["M9", 170, 269], ["M9", 170, 275], ["M9", 170, 281], ["M9", 176, 269],
    ["M9", 176, 275], ["M9", 176, 281], ["M9", 182, 269], ["M9", 182, 275],
    ["M9", 182, 281], ["M9", 272, 269], ["M9", 272, 275], ["M9", 272, 281],
    ["M9", 278, 269], ["M9", 278, 275], ["M9", 278, 281], ["M9", 368, 269],
    ["M9", 368, 275], ["M9", 368, 281], ["M9", 374, 269], ["M9", 374, 275],
    ["M9", 374, 281], ["M9", 380, 269], ["M9", 380, 275], ["M9", 380, 281],
    ["M9", 470, 269], ["M9", 470, 275], ["M9", 470, 281], ["M9", 476, 269],
    ["M9", 476, 275], ["M9", 476, 281], ["M9", 482, 269], ["M9", 482, 275],
    ["M9", 482, 281], ["M9", 572, 269], ["M9", 572, 275], ["M9", 572, 281],
    ["M9", 578, 269], ["M9", 578, 275], ["M9", 578, 281], ["M9", 20, 319],
    ["M9", 20, 325], ["M9", 20, 331], ["M9", 26, 319], ["M9", 26, 325],
    ["M9", 26, 331], ["M9", 32, 319], ["M9", 32, 325], ["M9", 32, 331],
    ["M9", 122, 319], ["M9", 122, 325], ["M9", 122, 331], ["M9", 128, 319],
    ["M9", 128, 325], ["M9", 128, 331], ["M9", 218, 319], ["M9", 218, 325],
    ["M9", 218, 331], ["M9", 224, 319], ["M9", 224, 325], ["M9", 224, 331],
    ["M9", 230, 319], ["M9", 230, 325], ["M9", 230, 331], ["M9", 320, 319],
    ["M9", 320, 325], ["M9", 320, 331], ["M9", 326, 319], ["M9", 326, 325],
    ["M9", 326, 331], ["M9", 332, 319], ["M9", 332, 325], ["M9", 332, 331],
    ["M9", 422, 319], ["M9", 422, 325], ["M9", 422, 331], ["M9", 428, 319],
    ["M9", 428, 325], ["M9", 428, 331], ["M9", 518, 319], ["M9", 518, 325],
    ["M9", 518, 331], ["M9", 524, 319], ["M9", 524, 325], ["M9", 524, 331],
    ["M9", 530, 319], ["M9", 530, 325], ["M9", 530, 331], ["M9", 620, 319],
    ["M9", 620, 325], ["M9", 620, 331], ["M9", 626, 319], ["M9", 626, 325],
    ["M9", 626, 331], ["M9", 632, 319], ["M9", 632, 325], ["M9", 632, 331],
    ["M9", 68, 369], ["M9", 68, 375], ["M9", 68, 381], ["M9", 74, 369],
    ["M9", 74, 375], ["M9", 74, 381], ["M9", 80, 369], ["M9", 80, 375],
    ["M9", 80, 381], ["M9", 170, 369], ["M9", 170, 375], ["M9", 170, 381],
    ["M9", 176, 369], ["M9", 176, 375], ["M9", 176, 381], ["M9", 182, 369],
    ["M9", 182, 375], ["M9", 182, 381], ["M9", 272, 369], ["M9", 272, 375],
    ["M9", 272, 381], ["M9", 278, 369], ["M9", 278, 375], ["M9", 278, 381],
    ["M9", 368, 369], ["M9", 368, 375], ["M9", 368, 381], ["M9", 374, 369],
    ["M9", 374, 375], ["M9", 374, 381], ["M9", 380, 369], ["M9", 380, 375],
    ["M9", 380, 381], ["M9", 470, 369], ["M9", 470, 375], ["M9", 470, 381],
    ["M9", 476, 369], ["M9", 476, 375], ["M9", 476, 381], ["M9", 482, 369],
    ["M9", 482, 375], ["M9", 482, 381], ["M9", 572, 369], ["M9", 572, 375],
    ["M9", 572, 381], ["M9", 578, 369], ["M9", 578, 375], ["M9", 578, 381],
]
VSS = [
    ["M9", 71, 19], ["M9", 71, 25], ["M9", 71, 31], ["M9", 77, 19],
    ["M9", 77, 25], ["M9", 77, 31], ["M9", 83, 19], ["M9", 83, 25],
    ["M9", 83, 31], ["M9", 167, 19], ["M9", 167, 25], ["M9", 167, 31],
    ["M9", 173, 19], ["M9", 173, 25], ["M9", 173, 31], ["M9", 179, 19],
    ["M9", 179, 25], ["M9", 179, 31], ["M9", 269, 19], ["M9", 269, 25],
    ["M9", 269, 31], ["M9", 275, 19], ["M9", 275, 25], ["M9", 275, 31],
    ["M9", 281, 19], ["M9", 281, 25], ["M9", 281, 31], ["M9", 371, 19],
    ["M9", 371, 25], ["M9", 371, 31], ["M9", 377, 19], ["M9", 377, 25],
    ["M9", 377, 31], ["M9", 383, 19], ["M9", 383, 25], ["M9", 383, 31],
    ["M9", 467, 19], ["M9", 467, 25], ["M9", 467, 31], ["M9", 473, 19],
    ["M9", 473, 25], ["M9", 473, 31], ["M9", 479, 19], ["M9", 479, 25],
    ["M9", 479, 31], ["M9", 569, 19], ["M9", 569, 25], ["M9", 569, 31],
    ["M9", 575, 19], ["M9", 575, 25], ["M9", 575, 31], ["M9", 581, 19],
    ["M9", 581, 25], ["M9", 581, 31], ["M9", 17, 69], ["M9", 17, 75],
    ["M9", 17, 81], ["M9", 23, 69], ["M9", 23, 75], ["M9", 23, 81],
    ["M9", 29, 69], ["M9", 29, 75], ["M9", 29, 81], ["M9", 119, 69],
    ["M9", 119, 75], ["M9", 119, 81], ["M9", 125, 69], ["M9", 125, 75],
    ["M9", 125, 81], ["M9", 131, 69], ["M9", 131, 75], ["M9", 131, 81],
    ["M9", 221, 69], ["M9", 221, 75], ["M9", 221, 81], ["M9", 227, 69],
    ["M9", 227, 75], ["M9", 227, 81], ["M9", 233, 69], ["M9", 233, 75],
    ["M9", 233, 81], ["M9", 317, 69], ["M9", 317, 75], ["M9", 317, 81],
    ["M9", 323, 69], ["M9", 323, 75], ["M9", 323, 81], ["M9", 329, 69],
    ["M9", 329, 75], ["M9", 329, 81], ["M9", 419, 69], ["M9", 419, 75],
    ["M9", 419, 81], ["M9", 425, 69], ["M9", 425, 75], ["M9", 425, 81],
    ["M9", 431, 69], ["M9", 431, 75], ["M9", 431, 81], ["M9", 521, 69],
    ["M9", 521, 75], ["M9", 521, 81], ["M9", 527, 69], ["M9", 527, 75],
    ["M9", 527, 81], ["M9", 533, 69], ["M9", 533, 75], ["M9", 533, 81],
    ["M9", 617, 69], ["M9", 617, 75], ["M9", 617, 81], ["M9", 623, 69],
    ["M9", 623, 75], ["M9", 623, 81], ["M9", 629, 69], ["M9", 629, 75],
    ["M9", 629, 81], ["M9", 71, 119], ["M9", 71, 125], ["M9", 71, 131],
    ["M9", 77, 119], ["M9", 77, 125], ["M9", 77, 131], ["M9", 83, 119],
    ["M9", 83, 125], ["M9", 83, 131], ["M9", 167, 119], ["M9", 167, 125],
    ["M9", 167, 131], ["M9", 173, 119], ["M9", 173, 125], ["M9", 173, 131],
    ["M9", 179, 119], ["M9", 179, 125], ["M9", 179, 131], ["M9", 269, 119],
    ["M9", 269, 125], ["M9", 269, 131], ["M9", 275, 119], ["M9", 275, 125],
    ["M9", 275, 131], ["M9", 281, 119], ["M9", 281, 125], ["M9", 281, 131],
    ["M9", 371, 119], ["M9", 371, 125], ["M9", 371, 131], ["M9", 377, 119],
    ["M9", 377, 125], ["M9", 377, 131], ["M9", 383, 119], ["M9", 383, 125],
    ["M9", 383, 131], ["M9", 467, 119], ["M9", 467, 125], ["M9", 467, 131],
    ["M9", 473, 119], ["M9", 473, 125], ["M9", 473, 131], ["M9", 479, 119],
    ["M9", 479, 125], ["M9", 479, 131], ["M9", 569, 119], ["M9", 569, 125],
    ["M9", 569, 131], ["M9", 575, 119], ["M9", 575, 125], ["M9", 575, 131],
    ["M9", 581, 119], ["M9", 581, 125], ["M9", 581, 131], ["M9", 17, 169],
    ["M9", 17, 175], ["M9", 17, 181], ["M9", 23, 169], ["M9", 23, 175],
    ["M9", 23, 181], ["M9", 29, 169], ["M9", 29, 175], ["M9", 29, 181],
    ["M9", 119, 169], ["M9", 119, 175], ["M9", 119, 181], ["M9", 125, 169],
    ["M9", 125, 175], ["M9", 125, 181], ["M9", 131, 169], ["M9", 131, 175],
    ["M9", 131, 181], ["M9", 221, 169], ["M9", 221, 175], ["M9", 221, 181],
    ["M9", 227, 169], ["M9", 227, 175], ["M9", 227, 181], ["M9", 233, 169],
    ["M9", 233, 175], ["M9", 233, 181], ["M9", 317, 169], ["M9", 317, 175],
    ["M9", 317, 181], ["M9", 323, 169], ["M9", 323, 175], ["M9", 323, 181],
    ["M9", 329, 169], ["M9", 329, 175], ["M9", 329, 181], ["M9", 419, 169],
    ["M9", 419, 175], ["M9", 419, 181], ["M9", 425, 169], ["M9", 425, 175],
    ["M9", 425, 181], ["M9", 431, 169], ["M9", 431, 175], ["M9", 431, 181],
    ["M9", 521, 169], ["M9", 521, 175], ["M9", 521, 181], ["M9", 527, 169],
    ["M9", 527, 175], ["M9", 527, 181], ["M9", 533, 169], ["M9", 533, 175],
    ["M9", 533, 181], ["M9", 617, 169], ["M9", 617, 175], ["M9", 617, 181],
    ["M9", 623, 169], ["M9", 623, 175], ["M9", 623, 181], ["M9", 629, 169],
    ["M9", 629, 175], ["M9", 629, 181], ["M9", 71, 219], ["M9", 71, 225],
    ["M9", 71, 231], ["M9", 77, 219], ["M9", 77, 225], ["M9", 77, 231],
    ["M9", 83, 219], ["M9", 83, 225], ["M9", 83, 231], ["M9", 167, 219],
    ["M9", 167, 225], ["M9", 167, 231], ["M9", 173, 219], ["M9", 173, 225],
    ["M9", 173, 231], ["M9", 179, 219], ["M9", 179, 225], ["M9", 179, 231],
    ["M9", 269, 219], ["M9", 269, 225], ["M9", 269, 231], ["M9", 275, 219],
    ["M9", 275, 225], ["M9", 275, 231], ["M9", 281, 219], ["M9", 281, 225],
    ["M9", 281, 231], ["M9", 371, 219], ["M9", 371, 225], ["M9", 371, 231],
    ["M9", 377, 219], ["M9", 377, 225], ["M9", 377, 231], ["M9", 383, 219],
    ["M9", 383, 225], ["M9", 383, 231], ["M9", 467, 219], ["M9", 467, 225],
    ["M9", 467, 231], ["M9", 473, 219], ["M9", 473, 225], ["M9", 473, 231],
    ["M9", 479, 219], ["M9", 479, 225], ["M9", 479, 231], ["M9", 569, 219],
    ["M9", 569, 225], ["M9", 569, 231], ["M9", 575, 219], ["M9", 575, 225],
    ["M9", 575, 231], ["M9", 581, 219], ["M9", 581, 225], ["M9", 581, 231],
    ["M9", 17, 269], ["M9", 17, 275], ["M9", 17, 281], ["M9", 23, 269],
    ["M9", 23, 275], ["M9", 23, 281], ["M9", 29, 269], ["M9", 29, 275],
    ["M9", 29, 281], ["M9", 119, 269], ["M9", 119, 275], ["M9", 119, 281],
    ["M9", 125, 269], ["M9", 125, 275], ["M9", 125, 281], ["M9", 131, 269],
    ["M9", 131, 275], ["M9", 131, 281], ["M9", 221, 269], ["M9", 221, 275],
    ["M9", 221, 281], ["M9", 227, 269], ["M9", 227, 275], ["M9", 227, 281],
    ["M9", 233, 269], ["M9", 233, 275], ["M9", 233, 281], ["M9", 317, 269],
    ["M9", 317, 275], ["M9", 317, 281], ["M9", 323, 269], ["M9", 323, 275],
    ["M9", 323, 281], ["M9", 329, 269], ["M9", 329, 275], ["M9", 329, 281],
    ["M9", 419, 269], ["M9", 419, 275], ["M9", 419, 281], ["M9", 425, 269],
    ["M9", 425, 275], ["M9", 425, 281], ["M9", 431, 269], ["M9", 431, 275],
    ["M9", 431, 281], ["M9", 521, 269], ["M9", 521, 275], ["M9", 521, 281],
    ["M9", 527, 269], ["M9", 527, 275], ["M9", 527, 281], ["M9", 533, 269],
    ["M9", 533, 275], ["M9", 533, 281], ["M9", 617, 269], ["M9", 617, 275],
    ["M9", 617, 281], ["M9", 623, 269], ["M9", 623, 275], ["M9", 623, 281],
    ["M9", 629, 269], ["M9", 629, 275], ["M9", 629, 281], ["M9", 71, 319],
    ["M9", 71, 325], ["M9", 71, 331], ["M9", 77, 319], ["M9", 77, 325],
    ["M9", 77, 331], ["M9", 83, 319], ["M9", 83, 325], ["M9", 83, 331],
    ["M9", 167, 319], ["M9", 167, 325], ["M9", 167, 331], ["M9", 173, 319],
    ["M9", 173, 325], ["M9", 173, 331], ["M9", 179, 319], ["M9", 179, 325],
    ["M9", 179, 331], ["M9", 269, 319], ["M9", 269, 325], ["M9", 269, 331],
    ["M9", 275, 319], ["M9", 275, 325], ["M9", 275, 331], ["M9", 281, 319],
    ["M9", 281, 325], ["M9", 281, 331], ["M9", 371, 319], ["M9", 371, 325],
    ["M9", 371, 331], ["M9", 377, 319], ["M9", 377, 325], ["M9", 377, 331],
    ["M9", 383, 319], ["M9", 383, 325], ["M9", 383, 331], ["M9", 467, 319],
    ["M9", 467, 325], ["M9", 467, 331], ["M9", 473, 319], ["M9", 473, 325],
    ["M9", 473, 331], ["M9", 479, 319], ["M9", 479, 325], ["M9", 479, 331],
    ["M9", 569, 319], ["M9", 569, 325], ["M9", 569, 331], ["M9", 575, 319],
    ["M9", 575, 325], ["M9", 575, 331], ["M9", 581, 319], ["M9", 581, 325],
    ["M9", 581, 331], ["M9", 17, 369], ["M9", 17, 375], ["M9", 23, 369],
    ["M9", 23, 375], ["M9", 29, 369], ["M9", 29, 375], ["M9", 119, 369],
    ["M9", 119, 375], ["M9", 125, 369], ["M9", 125, 375], ["M9", 131, 369],
    ["M9", 131, 375], ["M9", 221, 369], ["M9", 221, 375], ["M9", 227, 369],
    ["M9", 227, 375], ["M9", 233, 369], ["M9", 233, 375], ["M9", 317, 369],
    ["M9", 317, 375], ["M9", 323, 369], ["M9", 323, 375], ["M9", 329, 369],
    ["M9", 329, 375], ["M9", 419, 369], ["M9", 419, 375], ["M9", 425, 369],
    ["M9", 425, 375], ["M9", 431, 369], ["M9", 431, 375], ["M9", 521, 369],
    ["M9", 521, 375], ["M9", 527, 369], ["M9", 527, 375], ["M9", 533, 369],
    ["M9", 533, 375], ["M9", 617, 369], ["M9", 617, 375], ["M9", 623, 369],
    ["M9", 623, 375], ["M9", 629, 369], ["M9", 629, 375],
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
