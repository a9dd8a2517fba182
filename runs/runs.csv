run,level,synth_cells,registers,cell_area_um2,slvt_synth_pct,die_um,start_utilization_pct,placed_cells,placed_utilization_pct,slvt_placed_pct,wns_ps,tns_ps,hold_wns_ps,scan_flops,stage,fast_wns_ps,fast_hold_wns_ps,hold_cells,router_violations,ir_drop_pct,signoff
2026-12-25-first-synthesis,hzc_remap,3934,1035,570.9,9.5,25.488x130.140,54.4,,,,,,,,,,,,,,
2026-12-25-first-placement,hzc_slice,5558,653,691.5,27.9,95.472x130.140,52.8,7830,54.0,31.9,29.4,0.0,18.4,653,,,,,,,
2026-12-25-first-placement,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,5837,61.1,4.1,-5.0,-5.6,-5.7,1069,,,,,,,
2026-12-25-first-placement,hzc_top,5458,2072,910.2,1.9,443.826x149.580,,13455,11.6,2.6,-16.5,-73.5,19.5,2068,,,,,,,
2026-12-25-top-channels,hzc_top,5458,2072,910.2,1.9,443.826x147.420,,13929,13.0,1.4,2.6,0.0,19.5,2075,,,,,,,
2026-12-25-sram-clock-tap,hzc_slice,5558,653,691.5,27.9,95.472x130.140,52.8,8200,,,27.4,0.0,28.5,653,cts,169.9,10.5,317,,,
2026-12-25-partitions-routed,hzc_slice,5558,653,691.5,27.9,95.472x130.140,52.8,8387,54.6,,22.7,0.0,20.7,653,routed,177.7,3.1,438,0,0.28,fail structure
2026-12-25-partitions-routed,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,6430,62.6,,23.8,0.0,28.0,1069,routed,175.8,10.3,504,0,0.47,fail structure
2026-12-25-partitions-signoff-pass,hzc_slice,5558,653,691.5,27.9,95.472x130.140,52.8,8387,54.6,,18.0,0.0,18.6,653,signoff,180.4,1.6,438,0,0.28,PASS
2026-12-25-partitions-signoff-pass,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,6430,62.6,,29.9,0.0,27.7,1069,signoff,175.3,10.2,504,0,0.47,PASS
2026-12-25-first-full-pass,hzc_slice,5558,653,691.5,27.9,95.472x130.140,52.8,6696,54.6,9.0,27.4,0.0,17.5,653,signoff,180.3,5.0,523,0,0.28,PASS
2026-12-25-first-full-pass,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,5477,62.6,3.6,29.9,0.0,27.7,1069,signoff,175.3,10.2,504,0,0.47,PASS
2026-12-25-first-full-pass-top-first-run,hzc_top,5497,2072,910.2,1.9,443.826x147.420,,13383,85.6,10.1,12.9,0.0,54.9,2075,signoff,198.2,1.3,3044,0,2.85,FAIL ir
2026-12-25-first-full-pass,hzc_top,5497,2072,910.2,1.9,443.826x147.420,,13564,85.7,10.4,0.2,0.0,57.9,2075,signoff,216.6,3.7,3449,0,1.59,PASS
2026-12-25-release-1.0,hzc_slice,5537,653,688.8,24.4,95.472x130.140,52.8,6991,54.8,7.1,23.6,0.0,16.9,653,signoff,117.0,7.9,495,0,0.28,PASS
2026-12-25-release-1.0,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,5479,62.7,4.0,31.9,0.0,29.5,1069,signoff,168.1,10.1,481,0,0.47,PASS
2026-12-25-release-1.0,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,12415,85.5,10.2,49.1,0.0,31.8,2075,signoff,231.9,7.4,2491,0,1.59,PASS
2026-12-25-spare-cells-first-top,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,21.5,0.0,,2075,signoff timing,,-0.6,2277,,,FAIL slack
2026-12-25-spare-cells-margin-18,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,13.9,0.0,26.3,2075,signoff,246.0,7.6,2290,0,,FAIL levels
2026-12-25-release-1.1,hzc_slice,5537,653,688.8,24.4,95.472x130.140,52.8,6603,54.8,12.3,18.5,0.0,16.1,653,signoff,117.0,10.2,495,0,0.28,PASS
2026-12-25-release-1.1,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,5511,63.0,4.0,35.7,0.0,26.5,1069,signoff,170.4,9.7,520,0,0.47,PASS
2026-12-25-release-1.1,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,12663,85.6,11.5,22.3,0.0,50.7,2075,signoff,228.3,12.3,2511,0,1.59,PASS
2026-12-25-budget-views-first,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,-25.8,,5.8,2075,signoff timing,,,,,,FAIL slack
2026-12-25-budget-views-buffers,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,43.8,,-3.0,2075,signoff timing,,,,,,FAIL slack
2026-12-25-budget-views-clock-mean,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,-2.8,,12.6,2075,signoff timing,,,,,,FAIL slack
2026-12-25-budget-views-reset-tree,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,15.1,,-1.0,2075,signoff timing,,,,,,FAIL slack
2026-12-25-budget-views-no-noise-cures,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,78.0,,-6.6,2075,signoff timing,,,2081,,,FAIL slack
2026-12-25-budget-views-hb1,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,39.8,,8.1,2075,signoff timing,,,2194,,,PASS slack
2026-12-25-budget-views-hb2,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,15.8,,15.4,2075,signoff timing,,,2194,,,PASS slack
2026-12-25-budget-views-margin-12,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,19.4,,4.3,2075,signoff timing,,,2156,,,PASS slack
2026-12-25-release-1.2-candidate,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,,,,32.1,,2.1,2075,signoff timing,,,2105,,,PASS slack
2026-12-25-release-1.2,hzc_slice,5537,653,688.8,24.4,95.472x130.140,52.8,6603,54.8,12.3,18.5,0.0,16.1,653,signoff,117.0,10.2,495,0,0.28,PASS
2026-12-25-release-1.2,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,5511,63.0,4.0,35.7,0.0,26.5,1069,signoff,170.4,9.7,520,0,0.47,PASS
2026-12-25-release-1.2,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,9449,85.2,7.7,32.1,0.0,46.9,2075,signoff,228.8,2.1,2105,0,1.59,PASS
2026-12-26-eco-first-patch,hzc_top_eco,5515,2084,910.4,0.4,443.826x147.420,,,,,33.7,,6.7,2075,signoff timing,228.8,6.7,2105,0,1.59,PASS slack; budgets res and remap cfg broken in flat timing
2026-12-26-release-1.3,hzc_slice,5537,653,688.8,24.4,95.472x130.140,52.8,6603,54.8,12.3,18.5,0.0,16.1,653,signoff,117.0,10.2,495,0,0.28,PASS
2026-12-26-release-1.3,hzc_remap,4203,1069,601.2,6.9,25.488x130.140,55.4,5511,63.0,4.0,35.7,0.0,26.5,1069,signoff,170.4,9.7,520,0,0.47,PASS
2026-12-26-release-1.3,hzc_top,5497,2081,908.4,0.2,443.826x147.420,,9449,85.2,7.7,32.1,0.0,46.9,2075,signoff,228.8,2.1,2105,0,1.59,PASS
2026-12-26-release-1.3,hzc_top_eco,5522,2084,910.8,0.2,443.826x147.420,,9449,85.2,7.7,31.9,0.0,46.9,2075,signoff,228.7,6.7,2105,0,1.59,PASS
2026-12-26-next-spin,hzc_top_spin,5522,2084,910.8,0.2,443.826x147.420,,,,,23.5,0.0,,2077,signoff,224.7,8.1,2208,0,1.59,FAIL record only
2026-12-26-1.2ghz-first-pass,hzc_slice,5617,653,697.0,20.0,95.472x130.140,,,,,21.1,,,653,signoff timing,71.3,10.4,456,,,run stopped after timing; SLVT 46.7% by a count of the final netlist
2026-12-26-1.2ghz-first-pass,hzc_remap,,1069,,,25.488x130.140,,,,,17.5,,,1069,signoff timing,131.1,8.7,556,,,run stopped after timing
2026-12-26-1.2ghz-first-pass,hzc_top,,2084,,,443.826x147.420,,,,,,,,,signoff timing,,-0.1,2211,,,FAIL slack (hold -0.1 ps at prim_data[85]); run stopped after timing
2026-12-26-release-2.0,hzc_slice,5649,653,718.6,11.7,95.472x130.140,53.1,6262,54.5,25.6,26.6,0.0,33.3,653,signoff,71.2,10.6,147,0,0.30,PASS
2026-12-26-release-2.0,hzc_remap,4232,1069,604.6,3.7,25.488x130.140,55.5,5589,63.4,5.3,25.6,0.0,30.3,1069,signoff,164.6,8.8,621,0,0.49,PASS
2026-12-26-release-2.0,hzc_top,5488,2084,909.2,0.1,443.826x147.420,,9883,85.2,9.0,23.8,0.0,42.8,2078,signoff,167.6,4.1,2468,0,1.64,PASS
2026-12-26-release-2.1,hzc_slice,5649,653,718.6,11.7,95.472x130.140,53.1,6262,54.5,25.6,26.6,0.0,33.3,653,signoff,71.2,10.6,147,0,0.30,PASS
2026-12-26-release-2.1,hzc_remap,4232,1069,604.6,3.7,25.488x130.140,55.5,5589,63.4,5.3,25.6,0.0,30.3,1069,signoff,164.6,8.8,621,0,0.49,PASS
2026-12-26-release-2.1,hzc_top,5488,2084,909.2,0.1,443.826x147.420,,9883,85.2,9.0,23.8,0.0,42.8,2078,signoff,167.6,9.4,2468,0,1.64,PASS
2026-12-26-release-2.1,hzc_top_2x2,5488,2084,909.2,0.1,240.786x283.500,,8996,81.3,6.1,17.8,0.0,33.9,2078,signoff,179.9,5.0,2029,0,1.64,PASS
2026-12-26-release-2.2,hzc_slice,5629,653,719.1,11.3,95.472x130.140,53.1,6406,54.8,32.1,29.9,0.0,18.1,653,signoff,206.8,5.7,236,0,0.21,PASS
2026-12-26-release-2.2,hzc_remap,4232,1069,604.6,3.7,25.488x130.140,55.5,5827,63.8,7.1,25.7,0.0,29.6,1069,signoff,185.2,9.2,814,0,0.49,PASS
2026-12-26-release-2.2,hzc_top,5488,2084,909.2,0.1,443.826x147.420,,8628,85.1,11.0,30.3,0.0,35.3,2078,signoff,220.8,3.9,1354,0,1.11,PASS
2026-12-26-release-2.2,hzc_top_2x2,5488,2084,909.2,0.1,240.786x283.500,,7959,81.2,8.9,26.5,0.0,40.4,2078,signoff,191.3,12.0,994,0,1.11,PASS
2026-12-27-release-2.3,hzc_slice,5629,653,719.1,11.3,95.472x130.140,53.1,6406,54.8,32.1,29.9,0.0,18.1,653,signoff,206.8,5.7,236,0,0.21,PASS
2026-12-27-release-2.3,hzc_remap,4232,1069,604.6,3.7,25.488x130.140,55.5,5827,63.8,7.1,25.7,0.0,29.6,1069,signoff,185.2,9.2,814,0,0.49,PASS
2026-12-27-release-2.3,hzc_top,5540,2092,913.7,0.2,443.826x147.420,,9276,85.2,11.0,16.7,0.0,39.8,2086,signoff,186.0,11.2,1724,0,1.11,PASS
2026-12-27-release-2.3,hzc_top_2x2,5540,2092,913.7,0.2,240.786x283.500,,8002,81.2,9.2,35.1,0.0,41.7,2086,signoff,184.9,10.2,931,0,1.11,PASS
