# Scan chain stitching by location, after global placement.
# Each clock domain gets chains of its own, and the largest takes what the others leave of the four.
# A chain runs north through the west half of its stripe and back south through the east half,
# so that both ends lie near the scan ports on the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set band [expr {round(10.0 * $dbu)}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "[$net getName] (undriven)"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return "[$inst getName] (unknown cell)"
    }
    set net [$input getNet]
  }
  return undriven
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
if {[dict size $domains] == 0} {
  utl::error FLW 730 "no scan flops to stitch"
}
if {[dict size $domains] > $chains} {
  utl::error FLW 731 "[dict size $domains] clock domains for $chains chains"
}
set ranked [lsort -integer -decreasing -index 1 [lmap {root flops} $domains { list $root [llength $flops] }]]
set shares [list [lindex $ranked 0 0] [expr {$chains - [dict size $domains] + 1}]]
foreach entry [lrange $ranked 1 end] {
  lappend shares [lindex $entry 0] 1
}

# Within each domain, stripes of equal flop count from west to east, one chain each
set orders {}
foreach {root count} $shares {
  set flops [lmap inst [dict get $domains $root] { list $inst {*}[center $inst] }]
  set flops [lsort -integer -index 1 $flops]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    set up {}
    foreach flop $west {
      set row [expr {[lindex $flop 2] / $band}]
      lappend up [list [lindex $flop 0] $row [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]]
    }
    set down {}
    foreach flop $east {
      set row [expr {[lindex $flop 2] / $band}]
      lappend down [list [lindex $flop 0] $row [expr {$row % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]]
    }
    set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $up]] { lindex $flop 0 }]
    lappend order {*}[lmap flop [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $down]] {
      lindex $flop 0
    }]
    lappend orders [list $root $order]
  }
}

# A synchronizer's first stage must not end a chain, where its output would reach a port
set fixed {}
foreach entry $orders {
  lassign $entry root order
  set last [lindex $order end]
  if {[string match $::env(HZC_SYNC_FIRST) [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend fixed [list $root $order]
}
set orders $fixed

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 732 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc remove_if_idle {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}

# Stitching from scan_in[k] along the order to scan_out[k]
set file [open $::env(HZC_SCAN_ORDER) w]
puts $file "chain\tposition\tinstance\tclock\tx_um\ty_um"
# A port that the RTL ties low or leaves unread may have no buffer of its own, and every switching
# port needs one
proc port_buffer {block port from chain {kind scan_out}} {
  set master [[ord::get_db] findMaster $::env(HZC_SCAN_OUT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "${kind}_buffer_$chain"]
  set net [odb::dbNet_create $block "${kind}_buffer_${chain}_out"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  if {$kind eq "scan_out"} {
    $port connect $net
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chain 0
foreach entry $orders {
  lassign $entry root order
  set from [port_net $block "scan_in\[$chain\]"]
  set loads [lmap iterm [$from getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set from [[[[lindex $loads 0] getInst] findITerm Y] getNet]

    # Timing-driven placement may have buffered the port's long wire as well: those buffers go
    while {1} {
      set loads [lmap iterm [$from getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
      set extra [[lindex $loads 0] getInst]
      set next [[$extra findITerm Y] getNet]
      foreach iterm [$next getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $from
        }
      }
      odb::dbInst_destroy $extra
      odb::dbNet_destroy $next
    }
  } elseif {[llength $loads] == 0} {
    port_buffer $block [$block findBTerm "scan_in\[$chain\]"] $from $chain scan_in
    set from [$block findNet "scan_in_buffer_${chain}_out"]
  }

  # At the top the port feeds the first partition's chain, which then follows the top segment
  set partition_pin NULL
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set partition_pin $iterm
      $iterm disconnect
    }
  }

  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 733 "[$inst getName] is stitched twice"
    }
    $si connect $from
    set from [[$inst findITerm QN] getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $from
    }
    lassign [center $inst] x y
    puts $file [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [$inst getName] $root \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr position
  }

  if {$partition_pin ne "NULL"} {
    # A segment of another clock than the partition's hands over through a lockup latch,
    # open while its own clock is low, so that the partition's first flop keeps its hold
    set partition_clock [clock_root [[[$partition_pin getInst] findITerm clk] getNet]]
    if {$partition_clock ne $root} {
      set last [lindex $order end]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HZC_LOCKUP_LATCH)] \
        "scan_lockup_$chain"]
      [$latch findITerm D] connect $from
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set from [odb::dbNet_create $block "scan_lockup_${chain}_out"]
      [$latch findITerm Q] connect $from
      lassign [center $last] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      utl::info FLW 739 "chain $chain passes from $root to $partition_clock through [$latch getName]"
    }
    $partition_pin connect $from
    utl::info FLW 736 "chain $chain continues into [[$partition_pin getInst] getName]"
  } else {
    # The RTL ties scan_out low, maybe through a port buffer, and the last QN takes the tie's place
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      port_buffer $block $port $from $chain
    } else {
      set driver [driver_of $net]
      set buffer NULL
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set net [[$buffer findITerm A] getNet]
        set driver [driver_of $net]
      }

      # Timing-driven placement may have buffered the tie's long wire as well: those buffers go
      set extra {}
      while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend extra [$driver getInst] $net
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
      }
      if {$driver ne "NULL"} {
        if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          utl::error FLW 734 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not a tie"
        }
        set tie [$driver getInst]
        $driver disconnect
        remove_if_idle $tie
      }
      if {$buffer ne "NULL"} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $from
      } else {
        $port disconnect
        port_buffer $block $port $from $chain
      }
      foreach {inst extra_net} $extra {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $extra_net
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  utl::info FLW 735 "chain $chain: $position flops of $root"
  incr chain
}
close $file

# scan_en tree. The pins are split in halves by place until a group fits one buffer, which stands
# at the group's centre, and the buffers' inputs are grouped the same way up to the root.
proc pin_place {pin} {
  if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  center [$pin getInst]
}

proc split_by_place {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set placed [lmap pin $pins { list $pin {*}[pin_place $pin] }]
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$wide ? 1 : 2}] $placed] { lindex $entry 0 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 $half-1] $fanout] [split_by_place [lrange $sorted $half end] $fanout]
}

# Nets take an _out suffix, since a netlist may not give a net and an instance one name
proc build_tree {block net pins fanout master level {prefix scan_en_tree}} {
  if {[llength $pins] <= $fanout} {
    foreach pin $pins {
      $pin connect $net
    }
    return
  }
  set inputs {}
  set group 0
  foreach members [split_by_place $pins $fanout] {
    set name "${prefix}_${level}_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach pin $members {
      $pin connect $output
      lassign [pin_place $pin] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr group
  }
  build_tree $block $net $inputs $fanout $master [expr {$level + 1}] $prefix
}

# The placer's repairs have buffered scan_en already. Those buffers go, all but the one at the port.
set port_net [port_net $block scan_en]
set root $port_net
set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set sinks {}
set old_buffers {}
set nets [list [list $root 0]]
set seen {}
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell] || [string match INV* $cell]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $cell]}]]
    } elseif {$parity} {
      utl::error FLW 741 "[$inst getName] takes scan_en inverted"
    } else {
      dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
}
foreach pin [dict values $sinks] {
  $pin disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set order [dict values $sinks]
if {[llength $order] < [llength [concat {*}[lmap entry $orders { lindex $entry 1 }]]]} {
  utl::error FLW 738 "scan_en reaches [llength $order] pins, fewer than the scan flops"
}
# Partition pins get a branch of their own from the root, because each partition
# spends a large part of the cycle on its own scan_en tree and the far ones sit
# hundreds of microns from the port.
set block_pins [lmap pin $order { if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} { set pin } else continue }]
set cell_pins [lmap pin $order { if {[[[$pin getInst] getMaster] getType] ne "BLOCK"} { set pin } else continue }]
set tree_buffer [[ord::get_db] findMaster $::env(HZC_SCAN_EN_BUFFER)]
build_tree $block $root $cell_pins $::env(HZC_SCAN_EN_FANOUT) $tree_buffer 0
if {[llength $block_pins] > 0} {
  set branch [odb::dbInst_create $block $tree_buffer scan_en_partitions]
  set branch_net [odb::dbNet_create $block scan_en_partitions_out]
  [$branch findITerm A] connect $root
  [$branch findITerm Y] connect $branch_net
  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  $branch setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + 2 * [$block getDbUnitsPerMicron]}]
  $branch setPlacementStatus PLACED
  build_tree $block $branch_net $block_pins 2 $tree_buffer 0 scan_en_partition_tree

  # Placement repair otherwise rebuffers the whole scan_en network as one and hangs the partition
  # pins on the registers' tree again, up to 13 buffers deep, which took 497 ps of the slice's
  # 480 ps budget. The branch is kept as built.
  foreach inst [$block getInsts] {
    if {[string match scan_en_partition* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}
utl::info FLW 737 "scan_en drives [llength $order] scan enables through a buffer tree"

# New buffers join the supplies too
global_connect
