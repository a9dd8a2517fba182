# Top level of release 1.3: the cull bypass and revision ID as a metal-only ECO on the top that the
# frozen RTL and flow rebuild (release 1.2), against the synthesis of the patched RTL
include = ["signoff/hzc_top.limits.toml", "signoff/hzc_top.bumps.toml", "signoff/hzc_top.common.toml"]
name = "hzc_top_eco"
design = "designs/hzc_top_eco.json"

[files]
synth = "build/hzc_top_eco/synth.v"
def = "build/hzc_top_eco/final.def"
gds = "build/hzc_top_eco/final.gds"

[frozen]
start = "build/hzc_top/final.def"
keep = ["base_layers", "pins", "pin_order", "ports", "outline"]
reason = "a metal-only change: spare cells are rewired and the touched nets routed again, on the base's cells, fill and pins"

# The patch's core_wdata1 (CTRL bit 1) is a spare flop of the APB registers, held with core_wdata
[[crossing]]
scheme = "qualified"
from = ["spare_g001_sdfhx1_0"]
reason = "core_wdata1, bit 1 of a write, is held stable with core_wdata from before the request rises until the acknowledge is seen"
