# Partitions of the derivative top in two rows, pin edges facing the spine channel between them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc partitions_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {($value / $grid) * $grid}
}

proc place_partition {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 742 [format "%s at %.3f %.3f %s, box %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set remap [partitions_of $block hzc_remap]
set slices [partitions_of $block hzc_slice]
if {[llength $remap] != 1 || [llength $slices] != 4} {
  utl::error FLW 743 "expected 1 hzc_remap and 4 hzc_slice, found [llength $remap] and [llength $slices]"
}
lassign $slices slice0 slice1 slice2 slice3

# Origins on the M4 and M5 tracks in x (0.432 um) and on rows and M4 tracks in y (2.16 um)
set x_track [expr {round(0.432 * $dbu)}]
set y_grid [expr {round(2.16 * $dbu)}]
set height [[[lindex $slices 0] getMaster] getHeight]
set remap_width [[$remap getMaster] getWidth]
set slice_width [[$slice0 getMaster] getWidth]
set gap [expr {round($::env(HZC_GAP) * $dbu)}]

# South row first, from the south channel; the spine channel rounds up to the grid
set south [snap_up [expr {round($::env(HZC_SOUTH) * $dbu)}] $y_grid]
set north [snap_up [expr {$south + $height + round($::env(HZC_SPINE) * $dbu)}] $y_grid]

set x_remap [snap_up [expr {round($::env(HZC_WEST) * $dbu)}] $x_track]
set x_near [snap_up [expr {$x_remap + $remap_width + $gap}] $x_track]
set x_far [snap_up [expr {$x_near + $slice_width + $gap}] $x_track]

# North row in R0 with its pins on the south edge; the south row mirrored about the x axis, so
# that its pins lie on the north edge
place_partition $remap $x_remap $north R0
place_partition $slice0 $x_near $north R0
place_partition $slice1 $x_far $north R0
place_partition $slice2 $x_near $south MX
place_partition $slice3 $x_far $south MX
