# Before global routing: the hold margin of the repair that follows it

# On the wire estimates of global routing the repair read hold about 30 ps worse than the routed
# layout: u_head.write_mask[42]/SI read 17.9 ps short of the 10 ps margin there and 43.5 ps of hold
# at sign-off with one HB2xp67, and the product top took 1,264 hold buffers at this step. With
# HZC_GRT_HOLD_MARGIN the repair here takes only the paths that the estimates read shorter than
# that, and the repair on the routed wires after detailed routing takes the rest.
if {[info exists ::env(HZC_GRT_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(HZC_GRT_HOLD_MARGIN)
  puts "hold margin of the repair after global routing: $::env(HOLD_SLACK_MARGIN) ps"
}
