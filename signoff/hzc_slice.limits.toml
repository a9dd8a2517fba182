# Cull slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.892
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0

# Outline from RTL freeze: the 53% starting utilization gives a die of 95.472 x 130.140 um
[[goal]]
figure = "die_area_um2"
max = 12425
