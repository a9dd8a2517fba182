# Top level laid out again from the patched RTL through the normal flow, the next base-layer spin
# after release 1.3; not released
include = ["signoff/hzc_top.limits.toml", "signoff/hzc_top.bumps.toml", "signoff/hzc_top.common.toml"]
name = "hzc_top_spin"
design = "designs/hzc_top_eco.json"

[files]
synth = "build/spin/hzc_top/synth.v"
def = "build/spin/hzc_top/final.def"
gds = "build/spin/hzc_top/final.gds"

# The patched RTL's core_wdata1 (CTRL bit 1), held with core_wdata
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_wdata1"]
reason = "core_wdata1, bit 1 of a write, is held stable with core_wdata from before the request rises until the acknowledge is seen"
