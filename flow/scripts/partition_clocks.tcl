# Top clock: port buffers, then each partition's clock pin tapped from the tree where its registers meet the top's

# A partition's registers sit its insertion delay (the clock tree path of its timing view) past its
# clock pin, about 160 ps at the slow corner. Each pin's feed starts at the leaf next to the pin and
# moves up the top's tree while that brings its registers nearer the mean arrival of the top's own
# registers at both corners. Should they still come late at the root, delay buffers go in ahead of
# the top's registers.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc register_arrivals {root} {
  set late {}
  set early {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} continue
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set count [llength $late]
  list [expr {[tcl::mathop::+ {*}$late] / $count}] [expr {[tcl::mathop::+ {*}$early] / $count}] $count
}

proc view_table {file timing_type} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set table {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp [string map [list TYPE $timing_type] $table] $text -> template values]} {
    utl::error FLW 760 "no $timing_type in $file"
  }
  set axis {lu_table_template\(NAME\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}
  if {![regexp [string map [list NAME $template] $axis] $text -> index]} {
    utl::error FLW 761 "no slew index for $template in $file"
  }
  list [split $index ,] [split $values ,]
}

proc interpolate {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc view_of {master libs} {
  foreach lib $libs {
    if {[string match ${master}_* [file tail $lib]]} {
      return $lib
    }
  }
  utl::error FLW 762 "no timing view of $master among $libs"
}

# Mean clock arrival at a partition's registers past its clock pin, from its view sessions
proc clock_mean {master corner key} {
  foreach file $::env(HZC_CLOCK_MEANS) {
    if {[file tail $file] ne "${master}_${corner}_clock.txt"} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$key (\\S+)$" $text -> value]} {
      utl::error FLW 763 "no $key in $file"
    }
    return $value
  }
  utl::error FLW 764 "no clock arrival file of $master at $corner among $::env(HZC_CLOCK_MEANS)"
}

# The partition's registers count at their mean, as its port budgets do. The views' clock tree
# paths give the latest and the earliest register, which set the partition early at the slow corner
# and late at the fast one by half their spread, and only their change with the pin's slew is taken.
proc partition_arrivals {inst} {
  set master [[$inst getMaster] getName]
  set pin [get_pins [$inst getName]/clk]
  set slew [get_property $pin slew_max]
  set late_table [view_table [view_of $master $::env(ADDITIONAL_LIBS)] max_clock_tree_path]
  set early_table [view_table [view_of $master $::env(HZC_FAST_LIBS)] min_clock_tree_path]
  set late [expr {[get_property $pin arrival_max_rise] + [clock_mean $master slow late_mean] \
    + [interpolate $late_table $slew] - [interpolate $late_table 0]}]
  set early [expr {[get_property $pin arrival_min_rise] + [clock_mean $master fast early_mean] \
    + [interpolate $early_table $slew] - [interpolate $early_table 0]}]
  list $late $early
}

# Repeaters on a feed's long wire. The first buffer of a feed stands at its tap and the last at the
# partition's pin, which can be 270 um apart. Unrepeated, that wire's delay hardly scales with the
# corner while the tree's buffers do, so the partition drifts from the top's registers between the
# slow and fast corners. Buffers every HZC_CLOCK_FEED_SPACING along the wire keep it a tree path.
proc feed_repeaters {first} {
  set net [[$first findITerm Y] getNet]
  while {1} {
    set loads [clock_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_feed* [$inst getName]]} break
    set next [[$inst findITerm Y] getNet]
    foreach iterm [clock_loads $next] {
      $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $next
  }
  set loads [clock_loads $net]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$first getLocation] from_x from_y
  lassign [lrange [$load getAvgXY] end-1 end] to_x to_y
  set run_x [expr {($to_x - $from_x) / double($dbu)}]
  set run_y [expr {($to_y - $from_y) / double($dbu)}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set count [expr {int(ceil($length / $::env(HZC_CLOCK_FEED_SPACING))) - 1}]
  set pins [list [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]

  # Along x first, then y, as the router will run the wire, unless a repeater would then stand
  # over a partition, as from the logic region to a pin on the spine of the two-row top: the
  # legaliser would take it out far from its place, and the wire with it. Then y first.
  set boxes {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] getType] eq "BLOCK"} {
      lappend boxes [$other getBBox]
    }
  }
  set places {}
  foreach order {x_first y_first} {
    set places {}
    set blocked 0
    for {set i $count} {$i >= 1} {incr i -1} {
      set along [expr {$length * $i / ($count + 1.0)}]
      if {$order eq "x_first"} {
        set x [expr {$from_x / double($dbu) + ($run_x < 0 ? -1 : 1) * min($along, abs($run_x))}]
        set y [expr {$from_y / double($dbu) + ($run_y < 0 ? -1 : 1) * max(0.0, $along - abs($run_x))}]
      } else {
        set y [expr {$from_y / double($dbu) + ($run_y < 0 ? -1 : 1) * min($along, abs($run_y))}]
        set x [expr {$from_x / double($dbu) + ($run_x < 0 ? -1 : 1) * max(0.0, $along - abs($run_y))}]
      }
      lappend places [list $x $y]
      # A repeater within 2 um of a partition's edge, as at the end of a feed, lands just outside
      set edge [expr {2 * $dbu}]
      foreach box $boxes {
        if {$x * $dbu > [$box xMin] + $edge && $x * $dbu < [$box xMax] - $edge
            && $y * $dbu > [$box yMin] + $edge && $y * $dbu < [$box yMax] - $edge} {
          set blocked 1
        }
      }
    }
    if {!$blocked} break
    if {$order eq "x_first"} {
      set first_places $places
    } else {
      set places $first_places
    }
  }
  foreach place $places {
    lassign $place x y
    set buffer [insert_buffer -buffer_cell $::env(HZC_MACRO_CLOCK_BUFFER) -load_pins $pins \
      -location [list $x $y] -buffer_name clock_feed -net_name clock_feed_net]
    set pins [list [get_pins [get_full_name $buffer]/A]]
  }
  return [expr {max($count, 0)}]
}

# Clock port buffers. The port's driver (BUFx2 in the constraints) cannot carry the wire to the
# tree's root, which took 110 ps and left a 300 ps edge, so a strong buffer stands at each pin.
set port_buffers {}
if {[info exists ::env(HZC_CLOCK_PORTS)]} {
  foreach port_name $::env(HZC_CLOCK_PORTS) {
    set port [$block findBTerm $port_name]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {$y < ([[$block getDieArea] yMax] / 2.0 / $dbu) ? $y + 2.0 : $y - 2.0}]
    set loads [lmap iterm [clock_loads [$port getNet]] {
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set buffer [insert_buffer -buffer_cell $::env(HZC_CLOCK_PORT_BUFFER) -load_pins $loads \
      -location [list $x $y] -buffer_name ${port_name}_port -net_name ${port_name}_port_net]
    lappend chain $buffer
    dict set port_buffers $port_name [$block findInst [get_full_name $buffer]]
  }
  estimate_parasitics -placement
}

# Each partition's target lies HZC_CLOCK_OFFSETS after the top's mean (instance, then ps at the
# slow and the fast corner), where its budgets leave more room on one side; 0 by default
proc clock_offset {inst {corner slow}} {
  if {[info exists ::env(HZC_CLOCK_OFFSETS)] && [dict exists $::env(HZC_CLOCK_OFFSETS) [$inst getName]]} {
    lassign [dict get $::env(HZC_CLOCK_OFFSETS) [$inst getName]] slow fast
    return [expr {$corner eq "slow" ? $slow : $fast}]
  }
  return 0.0
}

proc corner_error {inst top_late top_early} {
  lassign [partition_arrivals $inst] late early
  set slow [clock_offset $inst slow]
  set fast [clock_offset $inst fast]
  list [expr {max(abs($late - $top_late - $slow), abs($early - $top_early - $fast))}] $late $early
}

proc report_spread {report partitions root} {
  lassign [register_arrivals $root] top_late top_early count
  puts $report [format "top registers %d mean slow %.1f fast %.1f" $count $top_late $top_early]
  foreach inst $partitions {
    lassign [partition_arrivals $inst] late early
    puts $report [format "%s slow %+.1f fast %+.1f" [$inst getName] [expr {$late - $top_late}] \
      [expr {$early - $top_early}]]
  }
}

if {[llength $partitions] > 0} {
  set port_buffer [dict get $port_buffers clk]
  set root [[$port_buffer findITerm Y] getNet]
  set report [open $out/partition_clocks.txt w]

  # Each feed's first buffer, the leaf it hangs on and its place there
  set feeds {}
  foreach inst $partitions {
    set net [[$inst findITerm clk] getNet]
    while {[llength [$net getBTerms]] == 0
           && [regexp {^(sram_clock|clock_feed)} [[[driver_of $net] getInst] getName]]} {
      set first [[driver_of $net] getInst]
      set net [[$first findITerm A] getNet]
    }
    dict set feeds [$inst getName] [list $first $net [$first getLocation]]
  }

  # All feeds at the root first. Where even then a partition comes after the top's registers,
  # delay buffers go in ahead of those registers until the latest partition meets them.
  foreach inst $partitions {
    set first [lindex [dict get $feeds [$inst getName]] 0]
    [$first findITerm A] connect $root
    $first setLocation {*}[$port_buffer getLocation]
    feed_repeaters $first
  }
  estimate_parasitics -placement
  proc lateness {partitions root} {
    lassign [register_arrivals $root] top_late top_early
    set worst -1e9
    foreach inst $partitions {
      lassign [partition_arrivals $inst] late early
      set worst [expr {max($worst, $late - $top_late, $early - $top_early)}]
    }
    return $worst
  }
  set late_by [lateness $partitions $root]
  puts $report "root taps: latest partition [format %+.1f $late_by] ps"
  lassign [$port_buffer getLocation] port_x port_y
  set delays 0
  while {$late_by > 0 && $delays < $::env(HZC_ROOT_DELAY_LIMIT)} {
    set moved {}
    set loads {}
    foreach iterm [clock_loads $root] {
      if {![string match sram_clock* [[$iterm getInst] getName]]} {
        lappend moved $iterm
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set buffer [insert_buffer -buffer_cell $::env(HZC_MACRO_CLOCK_BUFFER) -load_pins $loads \
      -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 1.0}]] \
      -buffer_name clock_delay -net_name clock_delay_net]
    estimate_parasitics -placement
    set new_late_by [lateness $partitions $root]
    puts $report "delay buffer [expr {$delays + 1}]: latest partition [format %+.1f $new_late_by] ps"
    if {abs($new_late_by) >= abs($late_by)} {
      # One too many: its loads go back onto the root and the buffer is deleted
      set buffer [$block findInst [get_full_name $buffer]]
      set delay_net [[$buffer findITerm Y] getNet]
      foreach iterm $moved {
        $iterm connect $root
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
    lappend chain $buffer
    set late_by $new_late_by
    incr delays
  }
  puts $report "delay_buffers $delays"

  # Then each feed on the level of the tree, from its leaf up to the root, that brings the
  # partition nearest the top's mean at both corners. The feed's first buffer goes beside each
  # tap, so that the trunk carries no long stub.
  lassign [register_arrivals $root] top_late top_early
  foreach inst $partitions {
    lassign [dict get $feeds [$inst getName]] first tap home
    set input [$first findITerm A]
    $input connect $tap
    $first setLocation {*}$home
    feed_repeaters $first
    estimate_parasitics -placement
    set error [lindex [corner_error $inst $top_late $top_early] 0]
    set best [list $tap $home $error]
    while {1} {
      set driver [driver_of $tap]
      if {$driver eq "NULL"} break
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} break
      $input connect $upper
      $first setLocation {*}[[[driver_of $upper] getInst] getLocation]
      feed_repeaters $first
      estimate_parasitics -placement
      set error [lindex [corner_error $inst $top_late $top_early] 0]
      if {$error < [lindex $best 2]} {
        set best [list $upper [$first getLocation] $error]
      }
      set tap $upper
    }
    lassign $best tap place error
    $input connect $tap
    $first setLocation {*}$place
    set repeaters [feed_repeaters $first]
    estimate_parasitics -placement

    # An early partition gets buffers in its own feed, each about 20 ps at the slow corner. They
    # stand 2 um off the pin edge on the channel side, which is north for a mirrored partition.
    set added 0
    set side [expr {[$inst getOrient] eq "MX" ? 2.0 : -2.0}]
    while {[lindex [corner_error $inst $top_late $top_early] 1] < $top_late + [clock_offset $inst]} {
      set pin [$inst findITerm clk]
      set net [$pin getNet]
      lassign [lrange [$pin getAvgXY] end-1 end] pin_x pin_y
      set buffer [insert_buffer -buffer_cell $::env(HZC_MACRO_CLOCK_BUFFER) \
        -load_pins [get_pins [$inst getName]/clk] -buffer_name sram_clock -net_name sram_clock_net \
        -location [list [expr {$pin_x / double($dbu)}] [expr {($pin_y / double($dbu)) + $side}]]]
      estimate_parasitics -placement
      set new_error [lindex [corner_error $inst $top_late $top_early] 0]
      if {$new_error >= $error} {
        set buffer [$block findInst [get_full_name $buffer]]
        set delay_net [[$buffer findITerm Y] getNet]
        $pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
      }
      lappend chain $buffer
      set error $new_error
      incr added
    }

    # A finer step: the buffer that drives the partition's clock pin takes the size among
    # HZC_CLOCK_TRIM_SIZES that brings the partition nearest its target, a few ps a size
    set trimmed ""
    if {[info exists ::env(HZC_CLOCK_TRIM_SIZES)]} {
      set driver [[driver_of [[$inst findITerm clk] getNet]] getInst]
      set best [list [[$driver getMaster] getName] $error]
      foreach size $::env(HZC_CLOCK_TRIM_SIZES) {
        replace_cell [get_cells [$driver getName]] [get_lib_cells */$size]
        estimate_parasitics -placement
        set trial [lindex [corner_error $inst $top_late $top_early] 0]
        puts $report [format "%s %s as %s: %.1f ps off target" [$inst getName] [$driver getName] $size $trial]
        if {$trial < [lindex $best 1]} {
          set best [list $size $trial]
        }
      }
      replace_cell [get_cells [$driver getName]] [get_lib_cells */[lindex $best 0]]
      estimate_parasitics -placement
      set error [lindex $best 1]
      set trimmed " driver [lindex $best 0]"
    }
    puts $report "[$inst getName] tap [$tap getName] repeaters $repeaters feed_buffers $added$trimmed"
  }
  report_spread $report $partitions $root
  close $report
  puts [exec cat $out/partition_clocks.txt]
}
