# Remap partition: implementation settings
include = "signoff/hzc_remap.limits.toml"
design = "designs/hzc_remap.json"

[files]
synth = "build/hzc_remap/synth.v"
def = "build/hzc_remap/final.def"
gds = "build/hzc_remap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hzc_remap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hzc_remap_shift.sdc"]

# Partition budgets from the context in flat timing at 0.833 ns, with 42 ps of window (derived in
# the specification, section on constraints and budgets). The primitive inputs come from the chip
# pins through the top's west buffers, not from a register, so they keep the top's 330 ps plus
# 70 ps for the buffers and wire. The registered outputs reached their pins 48 ps or more after the
# mean register arrival at FF on release 2.0's layout, so their minimum gives the top 35 ps of that
# and leaves the remap 13 ps of output hold, over its flow's 10 ps repair margin. At 40 ps the
# remap's flow padded 371 outputs. The scan outputs keep 0, since the top's views keep their own arcs.
[[timing.port]]
name = "prim_*"
input_ns = [0.0, 0.400]
output_ns = [-0.035, 0.525]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.380]
output_ns = [-0.035, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [-0.010, 0.205]
output_ns = [-0.035, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# Macros of the rest of the design, which the top's bench simulates
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# The partition's clock gates take scan_en as their test enable, so test_mode
# reaches nothing inside; the port stays because every partition carries the
# same test controls as the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test controls are common to every level, and this partition's clock gates use scan_en alone"
