# Barletta-RSE engine top: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own planned 14,000 cells; the shards are hardened blocks
cells = 28000

[limits]
# 3% per rail at 1.25 times virus power, split between the levels: the top's 1.75%, taken at 1.0 times
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# header input link
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# descriptor output link
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# control port, on the management clock
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clocks, resets and test controls in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# one header per clock, from the sustained lookup run
[[goal]]
figure = "bench_hdr_per_kcycle"
min = 1000

# header to descriptor, in core cycles
[[goal]]
figure = "bench_desc_latency_max"
max = 18

# The outline at RTL freeze: eight shards in a row with channels under 10 um,
# over the southern strip of the top's logic
[[goal]]
figure = "die_area_um2"
max = 250000
