# Taps and end caps, then taps in any row segment that tapcell left bare

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

tapcell \
  -distance $::env(HZC_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(HZC_HALO) \
  -halo_width_y $::env(HZC_HALO)

# Rows beside macros can be too short for tapcell, which then leaves them without a tap.
# A tap goes at each end of such a segment, and more in between at twice the tap distance.
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend taps [$inst getBBox]
  }
}
set pitch [expr {round(2 * $::env(HZC_TAP_DISTANCE) * $dbu)}]
set tap_width [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set site [[$row getSite] getWidth]
  set places [list [$box xMin] [expr {[$box xMax] - $tap_width}]]
  for {set x [expr {[$box xMin] + $pitch}]} {$x < [$box xMax] - $pitch} {incr x $pitch} {
    lappend places [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  }
  foreach x [lsort -integer -unique $places] {
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIXED
    incr added
  }
}
utl::info FLW 710 "$added taps added in rows that tapcell left bare"
