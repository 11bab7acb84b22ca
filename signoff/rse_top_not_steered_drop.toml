# Barletta-RSE engine top with the not-steered drop: a functional ECO on
# release 1.3's routed top
include = ["signoff/rse_top.limits.toml", "signoff/rse_top.common.toml"]
design = "build/eco/not_steered_drop/design.json"

# The RTL and bench are the patched copy's, the shard is release 1.3's
[vars]
shard_views = "build/rse_shard/flow/results/asap7/rse_shard/base/final"
top_flow = "build/eco/not_steered_drop/flow"

[files]
synth = "build/eco/not_steered_drop/build/rse_top/synth/synth.v"
def = "$top_flow/final.def"
gds = "$top_flow/final.gds"

# Release 1.3's routed top, rebuilt by make, is the start of the change
[frozen]
start = "build/rse_top/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_maint/drop_not_steered$_SDFFE_PP0P_"]
reason = "the drop_not_steered register is new, and is clocked from the leaf buffer of the miss_drop register beside it"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_resized"
max = 10
