# Derivative top, two rows of two: the specification's limits at the 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 24000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Primitive port, west
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Verdict port, east
[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Update port, south
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB, north
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload: three primitives per four cycles
[[goal]]
figure = "bench_prims_per_kcycle"
min = 750

# Primitive handshake to verdict handshake
[[goal]]
figure = "bench_latency_max_cycles"
max = 16

# Outline: the slot of the second SoC, a die of at most 241.0 x 285.0 um (the plan gives 240.8 x 283.5 um)
[[goal]]
figure = "die_area_um2"
max = 68685
