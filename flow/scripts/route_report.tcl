# Timing on the global routes at both corners, and the clock tree as routed

set block [ord::get_db_block]
set summary [open $::env(HZC_OUT)/grt_timing.txt w]
foreach corner $::env(CORNERS) {
  puts $summary "${corner}_wns_ps [format %.1f [worst_slack -max -scene $corner]]"
  puts $summary "${corner}_tns_ps [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $summary "${corner}_hold_wns_ps [format %.1f [worst_slack -min -scene $corner]]"
}
puts $summary "cells [llength [$block getInsts]]"
close $summary
puts [exec cat $::env(HZC_OUT)/grt_timing.txt]
foreach corner $::env(CORNERS) {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
