# Floorplan and scan check of a placed level and of its flow settings, exiting 1 on any failure

set level $::env(HZC_LEVEL)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAILED: $text"
}

proc pass {text} {
  puts "ok: $text"
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Flow settings, as the stock flow reads them from the level's config, the configs it includes and
# the common one
set settings {}
proc read_settings {config} {
  global settings
  set file [open $config]
  foreach line [split [read $file] \n] {
    if {[regexp {^include\s+\$\(PROJECT_DIR\)/(flow/\S+/config\.mk)$} $line -> included]} {
      read_settings $included
    }
    if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $file
}
read_settings flow/common.mk
read_settings flow/$level/config.mk

foreach lef $::env(HZC_LEFS) {
  read_lef $lef
}
read_def $::env(HZC_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round([dict get $settings HZC_HALO] * $dbu)}]

# Targets of each level
set targets {
  hzc_slice {utilization 53 top_layer M6 pin_layers {M4 M5} grid_layers {M1 M2 M5 M6}}
  hzc_remap {utilization 55 top_layer M6 pin_layers {M4 M5} grid_layers {M1 M2 M5 M6}}
  hzc_top {utilization 0 top_layer M7 pin_layers {M4 M5} grid_layers {M1 M2 M5 M8 M9}}
  hzc_top_2x2 {utilization 0 top_layer M7 pin_layers {M4 M5} grid_layers {M1 M2 M5 M8 M9}}
}
set target [dict get $targets $level]

# Utilization, in a partition of cells, taps and macros over the core, from the start target up to
# what still routes. At the top it is the cells over the channels that the partitions leave.
set area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $size}]
  }
  set area [expr {$area + $size}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set least [dict get $target utilization]
if {$level in {hzc_top hzc_top_2x2}} {
  set utilization [expr {100.0 * ($area - $macro_area) / ($core_area - $macro_area)}]
  set what "of the channels"
} else {
  set utilization [expr {100.0 * $area / $core_area}]
  set what "with macros"
}
if {$utilization < $least || $utilization > 70} {
  fail [format "utilization %s %.1f%% lies outside %d%% to 70%%" $what $utilization $least]
} else {
  pass [format "utilization %s %.1f%%" $what $utilization]
}

# SLVT at most 35% of the standard cells, spares apart
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]
if {$slvt > 35} {
  fail [format "SLVT holds %.1f%% of the %d standard cells, over 35%%" $slvt $cells]
} else {
  pass [format "SLVT holds %.1f%% of the %d standard cells" $slvt $cells]
}

# Taps: every standard cell within 30 um of a tap in its own row
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {row xs} $taps {
  dict set taps $row [lsort -integer $xs]
}
set reach [expr {30 * $dbu}]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest inf
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  if {$nearest > $reach} {
    incr far
    if {$far <= 5} {
      fail "[$inst getName] lies [expr {$nearest eq "inf" ? "in a row without taps" : "[um $nearest] um from a tap"}]"
    }
  }
}
if {$far == 0} {
  pass "every cell within 30 um of a tap in its row"
} elseif {$far > 5} {
  fail "$far cells in all lie over 30 um from a tap"
}

# Routing layers of the flow and of the supply grid
if {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $target top_layer]} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $target top_layer]"
} else {
  pass "signals route up to [dict get $target top_layer]"
}
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], not M2"
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set grid_layers [$layer getName] 1
      }
    }
  }
}
set stray [lmap layer [dict keys $grid_layers] {
  if {$layer in [dict get $target grid_layers]} continue
  set layer
}]
if {[dict size $grid_layers] == 0} {
  fail "no supply grid"
} elseif {[llength $stray] > 0} {
  fail "supply grid on [lsort $stray], outside [dict get $target grid_layers]"
} else {
  pass "supply grid on [lsort [dict keys $grid_layers]]"
}

# Pin sides and layers
proc side_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {
  hzc_slice {* south}
  hzc_remap {prim_* west req_* south/east cfg_* south/east * south}
  hzc_top {prim_* west verdict_* east apb_* north pclk north presetn north * south}
  hzc_top_2x2 {prim_* west verdict_* east apb_* north pclk north presetn north * south}
}
set wrong 0
set east_end {}
set rest_of_south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern expected} [dict get $sides $level] {
    if {[string match $pattern $name]} break
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set side [side_of $box]
      set layer [[$box getTechLayer] getName]
      if {$expected eq "south/east"} {
        lappend east_end [$box xMin]
        set expected south
      } elseif {$side eq "south"} {
        lappend rest_of_south [$box xMax]
      }
      if {$side ne $expected} {
        incr wrong
        if {$wrong <= 10} { fail "pin $name lies on the $side edge, not the $expected one" }
      }
      if {$layer ni [dict get $target pin_layers]} {
        incr wrong
        if {$wrong <= 10} { fail "pin $name is on $layer" }
      }
    }
  }
}
# Request and configuration pins hold the east end of the south edge, east of every other pin there
if {[llength $east_end] > 0 && [llength $rest_of_south] > 0 &&
    [tcl::mathfunc::min {*}$east_end] < [tcl::mathfunc::max {*}$rest_of_south]} {
  incr wrong
  fail "request and configuration pins reach west of other south pins"
}
if {$wrong == 0} {
  pass "pins on their sides and layers"
}

# Macros: orientation and arrangement, keep-outs, and thinner strips at the SRAM pin edges
proc by_x {insts} {
  lmap entry [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] {
    lindex $entry 1
  }
}
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [list east [$box xMax]]
  }
  return [list west [$box xMin]]
}
set sram [lmap inst $macros { if {[string match fakeram* [[$inst getMaster] getName]]} { set inst } else continue }]
switch $level {
  hzc_slice {
    set banks [by_x $sram]
    set orients [lmap inst $banks { $inst getOrient }]
    if {$orients ne {MY R0 MY R0}} {
      fail "banks from west to east are $orients, not MY R0 MY R0"
    } else {
      pass "banks MY R0 MY R0, pins facing the two columns"
    }
    foreach inst $banks {
      if {[$core yMax] - [[$inst getBBox] yMax] > round(2.16 * $dbu)} {
        fail "[$inst getName] is not at the north edge"
      }
    }
  }
  hzc_remap {
    if {[llength $sram] != 5} {
      fail "[llength $sram] SRAMs, not 5"
    }
    foreach inst $sram {
      if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is [$inst getOrient], not R0 with its pins facing west"
      }
      if {[$core xMax] - [[$inst getBBox] xMax] > round(0.108 * $dbu)} {
        fail "[$inst getName] is not at the east edge"
      }
    }
  }
  hzc_top {
    set remap [lmap inst $macros { if {[[$inst getMaster] getName] eq "hzc_remap"} { set inst } else continue }]
    set slices [by_x [lmap inst $macros { if {[[$inst getMaster] getName] eq "hzc_slice"} { set inst } else continue }]]
    set names [lmap inst $slices { $inst getName }]
    if {[llength $remap] != 1 || $names ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
      fail "partitions from west to east are [lmap inst [by_x $macros] { $inst getName }]"
    } else {
      set row [concat $remap $slices]
      set boxes [lmap inst $row { $inst getBBox }]
      set first [lindex $boxes 0]
      set last [lindex $boxes end]
      set channels [list west [um [expr {[$first xMin] - [$die xMin]}]] 8 \
        east [um [expr {[$die xMax] - [$last xMax]}]] 4 \
        south [um [expr {[$first yMin] - [$die yMin]}]] 10.8 \
        north [um [expr {[$die yMax] - [$first yMax]}]] 6]
      for {set index 1} {$index < [llength $boxes]} {incr index} {
        lappend channels "gap $index" [um [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes $index-1] xMax]}]] 6
      }
      # The specification allows no channel over 12 um
      foreach {name width least} $channels {
        if {$width < $least || $width > $least + 1.0 || $width > 12.0} {
          fail [format "%s channel is %.3f um, not %.1f um (up to 1 um more for the track grid, 12 um at most)" $name $width $least]
        }
      }
      set pitches [lsort -unique [lmap a [lrange $slices 0 end-1] b [lrange $slices 1 end] {
        expr {[[$b getBBox] xMin] - [[$a getBBox] xMin]}
      }]]
      if {[llength $pitches] != 1} {
        fail "slices stand at pitches of [lmap pitch $pitches { um $pitch }] um"
      }
      foreach inst $row {
        if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMin] != [$first yMin]} {
          fail "[$inst getName] is not R0 in the row of partitions"
        }
      }
      set aspect [expr {[$die dx] / double([$die dy])}]
      if {abs($aspect - 3.0) > 0.06} {
        fail [format "die is %.3f:1, not 3:1" $aspect]
      }
      pass [format "remap and four slices in a row, die %.3f:1" $aspect]
    }
  }
  hzc_top_2x2 {
    # North row remap, u_slice0, u_slice1 in R0; south row u_slice2 under u_slice0 and u_slice3,
    # mirrored about the x axis, so that both rows' pins face the spine channel
    set plan {u_remap R0 north u_slice0 R0 north u_slice1 R0 north u_slice2 MX south u_slice3 MX south}
    set boxes {}
    foreach {name orient row} $plan {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "no partition $name"
        continue
      }
      if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], not $orient"
      }
      dict set boxes $name [$inst getBBox]
    }
    if {[dict size $boxes] == 5} {
      set remap [dict get $boxes u_remap]
      set near [dict get $boxes u_slice0]
      set far [dict get $boxes u_slice1]
      set below [dict get $boxes u_slice2]
      set corner [dict get $boxes u_slice3]
      if {[$below xMin] != [$near xMin] || [$corner xMin] != [$far xMin]} {
        fail "the south row's slices do not stand under u_slice0 and u_slice1"
      }
      if {[$near yMin] != [$remap yMin] || [$far yMin] != [$remap yMin] || [$corner yMin] != [$below yMin]} {
        fail "partitions of a row do not share their south edge"
      }
      set channels [list "west of u_remap" [um [expr {[$remap xMin] - [$die xMin]}]] 8 \
        "between u_remap and u_slice0" [um [expr {[$near xMin] - [$remap xMax]}]] 6 \
        "between u_slice0 and u_slice1" [um [expr {[$far xMin] - [$near xMax]}]] 6 \
        "between u_slice2 and u_slice3" [um [expr {[$corner xMin] - [$below xMax]}]] 6 \
        "east of u_slice1" [um [expr {[$die xMax] - [$far xMax]}]] 4 \
        "east of u_slice3" [um [expr {[$die xMax] - [$corner xMax]}]] 4 \
        "north of the north row" [um [expr {[$die yMax] - [$remap yMax]}]] 6 \
        "spine between the rows" [um [expr {[$remap yMin] - [$below yMax]}]] 10 \
        "south of the south row" [um [expr {[$below yMin] - [$die yMin]}]] 6]
      foreach {name width least} $channels {
        if {$width < $least || $width > $least + 1.0 || $width > 12.0} {
          fail [format "channel %s is %.3f um, not %.1f um (up to 1 um more for the track grid, 12 um at most)" $name $width $least]
        }
      }
      # The top's own logic region under the remap, west of u_slice2, is not a channel
      pass [format "logic region under u_remap %.3f x %.3f um" [um [expr {[$below xMin] - [$die xMin]}]] \
        [um [expr {[$remap yMin] - [$die yMin]}]]]
      if {[um [$die dx]] > 241.0 || [um [$die dy]] > 285.0} {
        fail [format "die %.3f x %.3f um exceeds the slot of 241.0 x 285.0 um" [um [$die dx]] [um [$die dy]]]
      } else {
        pass [format "two rows of partitions, die %.3f x %.3f um in the 241.0 x 285.0 um slot" [um [$die dx]] [um [$die dy]]]
      }
    }
  }
}

set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "BLOCK"} continue
    set seen [$other getBBox]
    if {[$seen xMin] < $x1 && [$seen xMax] > $x0 && [$seen yMin] < $y1 && [$seen yMax] > $y0} {
      incr intruders
      if {$intruders <= 10} { fail "[$other getName] lies in the keep-out of [$inst getName]" }
    }
  }
}
if {$intruders == 0 && [llength $macros] > 0} {
  pass "keep-outs of [um $halo] um around [llength $macros] macros are clear"
}

set strip_limit [expr {round(([dict get $settings HZC_HALO] + 1.0) * $dbu)}]
set before $failures
foreach inst $sram {
  lassign [pin_edge $inst] side edge
  set box [$inst getBBox]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set gap [expr {$side eq "east" ? [$area xMin] - $edge : $edge - [$area xMax]}]
    if {$gap >= 0 && $gap <= $strip_limit && [$area yMin] <= [$box yMin] + $halo &&
        [$area yMax] >= [$box yMax] - $halo && [$blockage getMaxDensity] < 100} {
      set found 1
    }
  }
  if {!$found} {
    fail "no thinner strip for hold buffers at the $side pin edge of [$inst getName]"
  }
}
if {[llength $sram] > 0 && $failures == $before} {
  pass "thinner strips at the pin edges of [llength $sram] SRAMs"
}

# Scan inputs and scan outputs that a net reaches through buffers, inverters and lockup latches,
# as {kind object inversions}
proc reach {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $inst 0]
    } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend found [list block $iterm 0]
    } elseif {$depth < 64 && ([string match BUF* $cell] || [string match INV* $cell] ||
                              [string match DLL* $cell])} {
      set out [[$inst findITerm [expr {[string match DLL* $cell] ? "Q" : "Y"}]] getNet]
      if {$out eq "NULL"} continue
      set flip [string match INV* $cell]
      foreach hit [reach $out [expr {$depth + 1}]] {
        lassign $hit kind object inversions
        lappend found [list $kind $object [expr {$inversions + $flip}]]
      }
    }
  }
  return $found
}

# Every flop but the reset synchronizers' and the spares' is a scan flop on one of four chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
set order_file [open $::env(HZC_SCAN_ORDER)]
set recorded {}
foreach line [lrange [split [string trim [read $order_file]] \n] 1 end] {
  lassign [split $line \t] chain position name
  dict lappend recorded $chain $name
}
close $order_file

for {set chain 0} {$chain < 4} {incr chain} {
  set before $failures
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set found {}
  set partitions {}
  set inversions 0
  set end ""
  while {[llength $found] <= [dict size $scan_flops]} {
    set hits [reach $net 0]
    if {[llength $hits] != 1} {
      fail "chain $chain reaches [llength $hits] scan inputs or ports from [$net getName]"
      break
    }
    lassign [lindex $hits 0] kind object flips
    incr inversions $flips
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      lappend partitions [$inst getName]
      set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$inst getName]/$pin"
        break
      }
      continue
    }
    lappend found [$object getName]
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  foreach name $found {
    if {![dict exists $scan_flops $name]} continue
    if {[dict get $scan_flops $name]} {
      fail "$name lies on two chains"
    }
    dict set scan_flops $name 1
  }
  if {[llength $found] > 0 && [string match [dict get $settings HZC_SYNC_FIRST] [lindex $found end]]} {
    fail "chain $chain ends on the synchronizer stage [lindex $found end]"
  }
  if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne $found} {
    fail "chain $chain differs from its record in $::env(HZC_SCAN_ORDER)"
  }
  if {$level in {hzc_top hzc_top_2x2} && $partitions ne {u_remap u_slice0 u_slice1 u_slice2 u_slice3}} {
    fail "chain $chain passes the partitions [join $partitions {, }], not u_remap and u_slice0 to u_slice3"
  }
  if {$failures > $before} continue
  set through [expr {[llength $partitions] ? " through [join $partitions {, }]" : ""}]
  pass "chain $chain: [llength $found] flops from scan_in$through to $end,\
    [expr {$inversions % 2 ? {inverting} : {not inverting}}] here"
}
set loose [lmap {name seen} $scan_flops { if {$seen} continue; set name }]
if {[llength $loose] > 0} {
  fail "[llength $loose] scan flops on no chain, such as [lindex $loose 0]"
} elseif {[dict size $scan_flops] > 0} {
  pass "all [dict size $scan_flops] scan flops on the chains"
}

if {$failures > 0} {
  puts "$level: $failures checks FAILED"
  exit 1
}
puts "$level: floorplan and scan checks passed"
