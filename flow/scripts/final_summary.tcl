# Timing of the routed design on its extracted wires, the parasitics read for each corner

set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_g* [$inst getName]]} {
    dict incr counts spare_cells
  } elseif {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $master]} {
    dict incr counts hold_cells
  } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict incr counts fill_cells
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts tap_cells
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    dict incr counts macros
  } else {
    dict incr counts logic_cells
  }
}

set summary [open $::env(HZC_OUT)/final_timing.txt w]
foreach corner $::env(CORNERS) {
  puts $summary "${corner}_wns_ps [format %.1f [worst_slack -max -scene $corner]]"
  puts $summary "${corner}_tns_ps [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $summary "${corner}_hold_wns_ps [format %.1f [worst_slack -min -scene $corner]]"
}
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
close $summary
puts [exec cat $::env(HZC_OUT)/final_timing.txt]

# Partition budgets at the top
if {[info exists ::env(HZC_BUDGET_TABLES)]} {
  source $::env(HZC_SCRIPTS)/budget_report.tcl
  budget_report routed
}

set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/6_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/6_${corner}_hold.rpt
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
