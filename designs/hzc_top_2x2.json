{
 "top": "hzc_top",
 "files": [
  "rtl/common/hzc_addr_map.sv",
  "rtl/common/hzc_clock_gate.sv",
  "rtl/common/hzc_reset_sync.sv",
  "rtl/common/hzc_sram_256x128.sv",
  "rtl/common/hzc_sram_256x64.sv",
  "rtl/common/hzc_sram_64x28.sv",
  "rtl/common/hzc_sync2.sv",
  "rtl/slice/hzc_slice.sv",
  "rtl/slice/hzc_slice_column.sv",
  "rtl/slice/hzc_slice_merge.sv",
  "rtl/remap/hzc_remap.sv",
  "rtl/remap/hzc_remap_expand.sv",
  "rtl/remap/hzc_remap_round.sv",
  "rtl/remap/hzc_remap_saturate.sv",
  "rtl/remap/hzc_remap_skid.sv",
  "rtl/remap/hzc_remap_sweep.sv",
  "rtl/remap/hzc_remap_walker.sv",
  "rtl/remap/hzc_remap_warp.sv",
  "rtl/top/hzc_apb_regs.sv",
  "rtl/top/hzc_book_queue.sv",
  "rtl/top/hzc_combiner.sv",
  "rtl/top/hzc_core_regs.sv",
  "rtl/top/hzc_counters.sv",
  "rtl/top/hzc_detail_tap.sv",
  "rtl/top/hzc_head.sv",
  "rtl/top/hzc_tap.sv",
  "rtl/top/hzc_top.sv",
  "rtl/top/hzc_upd_decode.sv",
  "rtl/top/hzc_verdict_fifo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hzc_tb",
  "files": [
   "tb/hzc_model.sv",
   "tb/hzc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=footprints",
   "+test=backpressure",
   "+test=sweep",
   "+test=malformed",
   "+test=resets",
   "+test=review",
   "+test=hazards",
   "+test=apb",
   "+test=bypass"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/hzc_model.sv",
 "macros": [
  "hzc_remap",
  "hzc_slice",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hzc_top_2x2/config.mk",
  "sdc": [
   "constraints/hzc_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ]
}
