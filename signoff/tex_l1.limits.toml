# Texture L1 top: four tex_bank partitions, descriptor table, miss tracking, AHB-Lite registers.

kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# L2 interface, west edge, across the cluster
[[timing.port]]
name = ["l2_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# AHB-Lite, west edge, fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# address unit (north edge) and filter (south edge), both adjacent
[[timing.port]]
name = ["quad_*", "texel_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# test and status pins at core speed
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM power for IR-drop analysis; each bank adds its own run's power
[power.macro_mw]
fakeregfile_128x64 = 2.0

# hit latency, quad in to texels out, without contention
[[goal]]
figure = "bench_hit_latency_clocks"
max = 11

# hits at 8 texel slots a bank, where a quad takes two clocks
[[goal]]
figure = "bench_hit_quads_per_kclock"
min = 500
