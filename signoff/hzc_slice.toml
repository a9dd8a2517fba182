# Cull slice partition: implementation settings
include = "signoff/hzc_slice.limits.toml"
design = "designs/hzc_slice.json"

[files]
synth = "build/hzc_slice/synth.v"
def = "build/hzc_slice/final.def"
gds = "build/hzc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hzc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hzc_slice_shift.sdc"]

# Partition budgets from the worst of the four contexts in flat timing at 0.833 ns, with 42 ps of
# window (derived in the specification, section on constraints and budgets). The first entry is
# the loosest of them, and every group then tightens it.
[[timing.port]]
name = "*"
input_ns = [0.040, 0.360]
output_ns = [0.010, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
input_ns = [-0.010, 0.410]

[[timing.port]]
name = "res_*"
output_ns = [0.010, 0.685]

[[timing.port]]
name = "rst_n"
input_ns = [0.025, 0.460]

[[timing.port]]
name = "scan_en"
input_ns = [0.035, 0.395]

[[timing.port]]
name = "test_mode"
input_ns = [0.040, 0.360]

[[timing.port]]
name = "scan_in*"
input_ns = [0.010, 0.360]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.015, 0.335]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Macros of the rest of the design, which the top's bench simulates
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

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

# The banks' clocks gated by their accesses: 24.3 mW predicted from the workload's bank enables
[[goal]]
figure = "power_mw"
max = 25.5
