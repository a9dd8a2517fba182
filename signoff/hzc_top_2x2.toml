# Derivative top: the product top in two rows of two, in the second SoC's slot
include = ["signoff/hzc_top_2x2.limits.toml", "signoff/hzc_top_2x2.bumps.toml"]
design = "designs/hzc_top_2x2.json"

[files]
synth = "build/hzc_top_2x2/synth.v"
def = "build/hzc_top_2x2/final.def"
gds = "build/hzc_top_2x2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hzc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hzc_top_shift.sdc"]

# Hardened partitions by the views of their routed layouts, one Liberty file a corner
[[macro]]
name = "hzc_remap"
lef = "build/hzc_remap/views/hzc_remap.lef"
gds = "build/hzc_remap/final.gds"
lib = { slow = "build/hzc_remap/views/hzc_remap_slow.lib", typical = "build/hzc_remap/views/hzc_remap_typical.lib", fast = "build/hzc_remap/views/hzc_remap_fast.lib" }

[[macro]]
name = "hzc_slice"
lef = "build/hzc_slice/views/hzc_slice.lef"
gds = "build/hzc_slice/final.gds"
lib = { slow = "build/hzc_slice/views/hzc_slice_slow.lib", typical = "build/hzc_slice/views/hzc_slice_typical.lib", fast = "build/hzc_slice/views/hzc_slice_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# The stitcher rewires the remap's scan inputs from the top's scan_in ports to the ends of the
# top's own chain segments, so functional mode holds them at 0 in both netlists.
[[inserted]]
hold = { scan_en = 0, "u_remap/scan_in[0]" = 0, "u_remap/scan_in[1]" = 0, "u_remap/scan_in[2]" = 0, "u_remap/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Chain 3 runs through the APB registers on pclk and then the clk registers, so a latch open
# while pclk is low holds the last pclk bit for the clk flop that follows.
[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "scan lockup latch between the pclk and clk parts of chain 3"


# Scan and test, south, both modes
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"

# Shift keeps the functional budgets
[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and raw resets: drivers only
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"


# APB addresses are byte addresses of 32-bit registers
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the two low address bits are ignored"

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_stage1", "u_core_reset.u_stage2", "u_port_reset.u_stage1", "u_port_reset.u_stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_stage1", "u_apb_reset.u_stage2"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through a two-stage synchronizer on pclk"

# The synchronized core reset is followed on pclk, so that a pending APB access can be failed
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_stage2"]
to = ["u_apb_regs.u_core_reset_sync.meta"]
reason = "core reset state seen by the APB side through two flops on pclk"

# APB to core: request through a synchronizer, the held command qualified by it
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_req"]
to = ["u_core_regs.u_req_sync.meta"]
reason = "request level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_wdata", "u_apb_regs.core_wdata1", "u_apb_regs.core_index", "u_apb_regs.core_write", "u_apb_regs.data_hi", "u_apb_regs.data_lo", "u_apb_regs.cfg_addr"]
to = ["u_core_regs.held_index", "u_core_regs.held_write", "u_core_regs.held_wdata", "u_core_regs.held_wdata1", "u_core_regs.cfg_sel", "u_core_regs.cfg_addr", "u_core_regs.cfg_data"]
reason = "the core copies command, address and data once, through a clock gate enabled by the synchronized request within three clk edges of the request rising; the APB side loads them with the request and changes or clears them, also under presetn, only at a pclk edge one pclk period later or more"

# Core to APB: acknowledge through a synchronizer, the read data qualified by it
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ack"]
to = ["u_apb_regs.u_ack_sync.meta"]
reason = "acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_rdata"]
to = ["u_apb_regs.apb_prdata"]
reason = "read data is held from before the acknowledge rises until the request falls"

# Test controls and the scan path between the domains
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held low in functional operation and changes only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["scan_lockup_3"]
to = ["u_remap.scan_in"]
reason = "chain 3 passes from the pclk flops through a lockup latch to the remap's chain; it carries data only in shift mode, where both clocks come in phase from the tester's shift clock"

# Four slices with gated bank clocks: 126 mW predicted
[[goal]]
figure = "power_mw"
max = 130
