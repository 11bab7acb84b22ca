# Barletta-RSE lookup shard: the specification's limits
kind = "block"
kit = "asap7"

# twice the shard's planned 24,000 cells
cells = 48000

[limits]
# 3% per rail at 1.25 times virus power, split between the levels: the shard's 1.25%, taken at 1.0 times
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The outline at RTL freeze: 54% utilization of the routed shard's 13,020 um2
# of cells and macros is 24,111 um2, rounded up to the macro columns and the
# row pitch of the 4.5:1 strip
[[goal]]
figure = "die_area_um2"
max = 24400
