# Macro placement, with the SRAMs and partitions found by master name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

# Macro origins sit on rows (0.27 um) and on M4 tracks (0.048 um), so y steps by 2.16 um
set y_grid [expr {round(2.16 * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 701 "[$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
}

proc snap_down {value origin grid} {
  expr {$origin + (($value - $origin) / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

set pin_strip [expr {round($::env(HZC_PIN_STRIP) * $dbu)}]
set halo [expr {round($::env(HZC_HALO) * $dbu)}]

# Strips of thinner placement at the SRAM pin edges start past the end caps at the row ends
set end_cap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set near [expr {$halo + $end_cap}]
set blockages {}

switch $::env(DESIGN_NAME) {
  hzc_slice {
    # Two facing pairs along the north edge: bank0 (MY) column bank1 (R0) bank2 (MY) column bank3 (R0)
    set banks [macros_of $block fakeram_256x128]
    if {[llength $banks] != 4} {
      utl::error FLW 702 "expected 4 fakeram_256x128, found [llength $banks]"
    }
    set master [[lindex $banks 0] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set y [snap_down [expr {$core_ury - $height}] 0 $y_grid]

    # Row cuts must fall on sites, so every macro edge that faces a column lies on the site grid
    set east0 [expr {$core_llx + [snap_up $width $site]}]
    set x3 [snap_down [expr {$core_urx - $width}] $core_llx $site]
    # Banks 1 and 2 stand back to back. Their M4 obstructions cover them whole, so the two must lie
    # at least the wide-metal spacing of M4 (72 nm) apart, or the router flags the gap.
    set pair [snap_up [expr {2 * $width + round(0.072 * $dbu)}] $site]
    set column [snap_down [expr {($x3 - $east0 - $pair) / 2}] 0 $site]
    set x1 [expr {$east0 + $column}]
    set east2 [expr {$x1 + $pair}]
    place_fixed [lindex $banks 0] [expr {$east0 - $width}] $y MY
    place_fixed [lindex $banks 1] $x1 $y R0
    place_fixed [lindex $banks 2] [expr {$east2 - $width}] $y MY
    place_fixed [lindex $banks 3] $x3 $y R0

    # Hold buffers for the SRAM inputs need room at the pin edges
    foreach east [list $east0 $east2] {
      lappend blockages [list [expr {$east + $near}] $y [expr {$east + $near + $pin_strip}] $core_ury]
    }
    foreach west [list $x1 $x3] {
      lappend blockages [list [expr {$west - $near - $pin_strip}] $y [expr {$west - $near}] $core_ury]
    }
  }
  hzc_remap {
    # Four edge tables over the rate map, flush with the north-east corner, pins facing west
    set tables [macros_of $block fakeram7_64x28]
    set rate_map [macros_of $block fakeram_256x64]
    if {[llength $tables] != 4 || [llength $rate_map] != 1} {
      utl::error FLW 703 "expected 4 fakeram7_64x28 and 1 fakeram_256x64, found\
        [llength $tables] and [llength $rate_map]"
    }
    set top [snap_down $core_ury 0 $y_grid]
    foreach inst [concat $tables $rate_map] {
      set master [$inst getMaster]
      set y [snap_down [expr {$top - [$master getHeight]}] 0 $y_grid]
      set x [snap_down [expr {$core_urx - [$master getWidth]}] $core_llx $site]
      place_fixed $inst $x $y R0
      lappend blockages [list [expr {$x - $near - $pin_strip}] $y [expr {$x - $near}] $top]
      set top $y
    }
  }
  hzc_top {
    # Remap at the west end, then the slices in a row at one pitch, all on the M4 and M5 tracks
    set remap [macros_of $block hzc_remap]
    set slices [macros_of $block hzc_slice]
    if {[llength $remap] != 1 || [llength $slices] != 4} {
      utl::error FLW 705 "expected 1 hzc_remap and 4 hzc_slice, found [llength $remap] and [llength $slices]"
    }
    set x_track [expr {round(0.432 * $dbu)}]
    set gap [expr {round($::env(HZC_GAP) * $dbu)}]
    set x [snap_up [expr {round($::env(HZC_WEST) * $dbu)}] $x_track]
    # The south channel may not grow past the specification's 12 um, so its edge rounds down
    set y [snap_down [expr {round($::env(HZC_SOUTH) * $dbu)}] 0 $y_grid]
    place_fixed $remap $x $y R0
    set x [snap_up [expr {$x + [[$remap getMaster] getWidth] + $gap}] $x_track]
    set pitch [snap_up [expr {[[[lindex $slices 0] getMaster] getWidth] + $gap}] $x_track]
    foreach inst $slices {
      place_fixed $inst $x $y R0
      incr x $pitch
    }
  }
  default {
    utl::error FLW 704 "no macro arrangement for $::env(DESIGN_NAME)"
  }
}

foreach box $blockages {
  set region [lmap value $box { expr {$value / double($dbu)} }]
  create_blockage -region $region -max_density $::env(HZC_PIN_STRIP_DENSITY)
}
