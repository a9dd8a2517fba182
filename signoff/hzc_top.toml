# Top level: implementation settings
include = ["signoff/hzc_top.limits.toml", "signoff/hzc_top.bumps.toml", "signoff/hzc_top.common.toml"]
design = "designs/hzc_top.json"

[files]
synth = "build/hzc_top/synth.v"
def = "build/hzc_top/final.def"
gds = "build/hzc_top/final.gds"
