# Spare cell groups, after global placement and scan stitching.
# Every tile of the standard-cell area that holds logic gets a group at the centre of its logic, in
# the nearby row with the most room. Where a cell is then still further than the spare distance
# from every group, the cell itself gets one. Detailed placement legalises the groups with the
# rest, and the detailed placement hook fixes them there and writes their centres.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($::env(HZC_SPARE_TILE) * $dbu)}]
set limit [expr {round($::env(HZC_SPARE_DISTANCE) * $dbu)}]

# Cells still move after this plan, in legalisation and the later repairs, so a level can plan
# HZC_SPARE_PLAN_MARGIN inside its distance
if {[info exists ::env(HZC_SPARE_PLAN_MARGIN)]} {
  set limit [expr {$limit - round($::env(HZC_SPARE_PLAN_MARGIN) * $dbu)}]
}
set minimum_logic [expr {$::env(HZC_SPARE_TILE_LOGIC) * $dbu * $dbu}]
set ::spare_row_width [expr {round($::env(HZC_SPARE_ROW_WIDTH) * $dbu)}]
set row_width $::spare_row_width

# Group recipe: masters with a count each
set recipe {}
foreach entry $::env(HZC_SPARE_CELLS) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 760 "spare cell $name is not in the libraries"
  }
  if {$count eq ""} {
    set count 1
  }
  lappend recipe $master $count
}
lassign $::env(HZC_SPARE_TIE_LOW) tie_low low_pin
lassign $::env(HZC_SPARE_TIE_HIGH) tie_high high_pin
set tie_low [$db findMaster $tie_low]
set tie_high [$db findMaster $tie_high]

# Logic cells, which the groups must cover, and every placed cell, which takes room in a row. The
# procedures below share these lists, and a hook runs inside a procedure, hence the global names.
set logic {}
set ::spare_placed {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} continue
  set box [$inst getBBox]
  set cell [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$box getDX]]
  lappend ::spare_placed $cell
  if {$type eq "CORE"} {
    lappend logic $cell
  }
}

# The clock tree puts a buffer 2 um from each SRAM clock pin, which the groups cover as well where
# HZC_SPARE_MACRO_CLOCKS is set
if {[info exists ::env(HZC_SPARE_MACRO_CLOCKS)] && $::env(HZC_SPARE_MACRO_CLOCKS)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} continue
    lassign [lrange [$pin getAvgXY] end-1 end] x y
    lappend logic [list $x $y 0]
  }
}

# Rows, and the placed width inside each, for the room query
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set ::spare_rows $rows
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set ::spare_row_height $row_height

proc used_width {x_low x_high y_low y_high} {
  set used 0
  foreach cell $::spare_placed {
    lassign $cell x y width
    if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
      incr used $width
    }
  }
  return $used
}

# The spot near (x, y) with the least placed width under a group's three rows: rows up to four
# rows away, and starts up to three group widths either side, in the segment of the row around them
proc place_point {x y} {
  set width $::spare_row_width
  set height [expr {3 * $::spare_row_height}]
  set best ""
  foreach row $::spare_rows {
    lassign $row x_low y_low x_high y_high
    if {abs($y_low + $height / 2 - $y) > 4 * $::spare_row_height} continue
    if {$x_high - $x_low < $width} continue
    for {set step -3} {$step <= 3} {incr step} {
      set start [expr {max($x_low, min($x - $width / 2 + $step * $width, $x_high - $width))}]
      # A row that another macro cuts may clamp the start to a segment far from x: not a spot near it
      if {abs($start + $width / 2 - $x) > 3 * $width} continue
      set used [used_width $start [expr {$start + $width}] $y_low [expr {$y_low + $height}]]
      set cost [list $used [expr {abs($start + $width / 2 - $x) + abs($y_low + $height / 2 - $y)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
          ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
        set best [list $cost $start $y_low]
      }
    }
  }
  return [lrange $best 1 2]
}

# Candidate points: the centre of the logic in each tile that holds enough of it
set core [$block getCoreArea]
set tiles {}
foreach cell $logic {
  lassign $cell x y width
  set area [expr {$width * $::spare_row_height}]
  set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
  if {![dict exists $tiles $key]} {
    dict set tiles $key {0 0 0}
  }
  lassign [dict get $tiles $key] sum_x sum_y sum_area
  dict set tiles $key [list [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}] [expr {$sum_area + $area}]]
}
set points {}
foreach key [lsort [dict keys $tiles]] {
  lassign [dict get $tiles $key] sum_x sum_y sum_area
  if {$sum_area < $minimum_logic} continue
  lappend points [list [expr {round($sum_x / $sum_area)}] [expr {round($sum_y / $sum_area)}]]
}

# Groups at the candidates, then at the furthest cell left uncovered until none is
set groups {}
foreach point $points {
  set spot [place_point {*}$point]
  if {$spot ne ""} {
    lappend groups $spot
  }
}
proc nearest {x y groups} {
  set best ""
  foreach group $groups {
    lassign $group gx gy
    set distance [expr {abs($gx + $::spare_row_width / 2 - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set inside {}
while {1} {
  set far ""
  foreach cell $logic {
    lassign $cell x y
    if {[lsearch -exact $inside [list $x $y]] >= 0} continue
    set distance [nearest $x $y $groups]
    if {$distance > $limit && ($far eq "" || $distance > [lindex $far 0])} {
      set far [list $distance $x $y]
    }
  }
  if {$far eq ""} break
  set spot [place_point {*}[lrange $far 1 2]]

  # Global placement can leave a cell a few um inside a partition at its pin edge, where no row
  # lies within reach: the group then goes to the nearest row that spans the cell's x
  if {$spot eq ""} {
    lassign [lrange $far 1 2] x y
    set nearest_y ""
    foreach row $::spare_rows {
      lassign $row x_low y_low x_high y_high
      set middle [expr {$y_low + 3 * $::spare_row_height / 2}]
      if {$x < $x_low || $x >= $x_high} continue
      if {$nearest_y eq "" || abs($middle - $y) < abs($nearest_y - $y)} {
        set nearest_y $middle
      }
    }
    if {$nearest_y ne ""} {
      set spot [place_point $x $nearest_y]
    }
  }
  if {$spot eq "" || [lsearch -exact $groups $spot] >= 0} {
    # A buffer that timing-driven placement left inside a partition is legalised later, beside
    # the partition, and is not a place for a group
    lassign [lrange $far 1 2] x y
    set within ""
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "BLOCK" && [$box xMin] < $x && $x < [$box xMax]
          && [$box yMin] < $y && $y < [$box yMax]} {
        set within [$inst getName]
      }
    }
    if {$within eq ""} {
      utl::error FLW 761 "no room for a spare group near $x $y"
    }
    utl::warn FLW 765 "a cell at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lies inside\
      $within before legalisation, and gets no group of its own"
    lappend inside [list $x $y]
    continue
  }
  lappend groups $spot
}

# Cells of each group, in rows of at most the row width from the chosen row up. Every input is
# tied low through the group's own tie cell, but a flop's set input is tied high, so that its
# reset holds it. Outputs stay open.
proc row_at {x y} {
  foreach row $::spare_rows {
    lassign $row x_low y_low x_high y_high orient
    if {$y_low == $y && $x >= $x_low && $x < $x_high} {
      return $row
    }
  }
  return ""
}
set plan [open $::env(HZC_OUT)/spare_groups.tsv w]
puts $plan "group\tx_um\ty_um\tcells"
set number 0
foreach group $groups {
  lassign $group x y
  set prefix [format spare_g%03d $number]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set cells {}
  foreach {master count} [list $tie_low 1 $tie_high 1 {*}$recipe] {
    for {set copy 0} {$copy < $count} {incr copy} {
      set base [string tolower [regsub {_ASAP7.*$} [$master getName] ""]]
      lappend cells [list $master ${prefix}_${base}_$copy]
    }
  }
  set start_x $x
  set cursor $x
  set row [row_at $x $y]
  foreach cell $cells {
    lassign $cell master name
    set width [$master getWidth]
    if {$cursor + $width > $start_x + $row_width} {
      set above [row_at $start_x [expr {$y + $row_height}]]
      if {$above ne ""} {
        set y [expr {$y + $row_height}]
        set row $above
      }
      set cursor $start_x
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $row 4]
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$master eq $tie_low && $pin eq $low_pin} {
          $iterm connect $low_net
        } elseif {$master eq $tie_high && $pin eq $high_pin} {
          $iterm connect $high_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$pin eq "SETN" ? $high_net : $low_net}]
      }
    }
    if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  puts $plan "$prefix\t[format %.3f [expr {double($x) / $dbu}]]\t[format %.3f [expr {double($y) / $dbu}]]\t[llength $cells]"
  incr number
}
close $plan
global_connect
utl::info FLW 762 "$number spare groups from [llength $points] tiles, each within [expr {$limit / $dbu}] um of the logic"
