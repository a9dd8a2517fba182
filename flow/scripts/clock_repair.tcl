# After the clock tree: SRAM clocks on the register tree, port budgets on the built tree, repair

set block [ord::get_db_block]
set out $::env(HZC_OUT)
file mkdir $out

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf net that only buffers lead to from the clock port, so no gate or inverter stands between
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Register clock pins on ungated leaves, by place
set ungated_nets {}
set sinks {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {![dict exists $ungated_nets [$net getName]]} {
    dict set ungated_nets [$net getName] [ungated $net]
  }
  if {[dict get $ungated_nets [$net getName]]} {
    lappend sinks [list [$net getName] {*}[lrange [$clock getAvgXY] end-1 end]]
  }
}

# Each SRAM clock pin joins the leaf of the nearest register through two buffers, one at that
# register and one at the pin. The pin stands at the far end of the SRAM edge, some 90 um from any
# register, and carries 25 fF, which would otherwise load the leaf and slow its edge.
set dbu [$block getDbUnitsPerMicron]
set macros {}
set chain {}
foreach iterm $::hzc_macro_clocks {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [lrange [$iterm getAvgXY] end-1 end] pin_x pin_y
  set side [expr {$pin_x - [[$inst getBBox] xMin] < [[$inst getBBox] xMax] - $pin_x ? -1 : 1}]
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink net_name sink_x sink_y
    set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net_name
      set best_distance $distance
      set best_x $sink_x
      set best_y $sink_y
    }
  }
  if {$best eq ""} {
    utl::error FLW 750 "no leaf of the register tree for $name"
  }
  $iterm connect [$block findNet $best]
  foreach {x y} [list $best_x $best_y [expr {$pin_x + $side * 2.0 * $dbu}] $pin_y] {
    set buffer [insert_buffer -buffer_cell $::env(HZC_MACRO_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock -net_name sram_clock_net]
    lappend chain $buffer
  }
  lappend macros $inst
  puts "$name clocked from $best, [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(HZC_SDC)
if {[info exists ::env(HZC_FLOW_SDC)]} {
  source $::env(HZC_FLOW_SDC)
}
estimate_parasitics -placement

# SRAM slacks: worst setup of the read data, worst setup and hold at the inputs
proc macro_slacks {inst} {
  set read 1e9
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} continue
    if {[$iterm isOutputSignal]} {
      set read [expr {min($read, [get_property $pin slack_max])}]
    } else {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  list $read $setup $hold
}

# SRAM clock tap. The inputs need 50 ps of hold, and an SRAM clocked early needs fewer delay cells
# on them, since its read data leaves early too. The chain to each SRAM is moved up the tree, one
# level at a time, while the setup margin into its inputs lasts, up to the clock port's own net.
# At 0.833 ns the slice's bank reads were short of time with the chain on the root buffer's net,
# which clocked the banks some 20 ps after the merge registers behind their clock gates.
set setup_keep $::env(HZC_MACRO_SETUP_KEEP)
set report [open $out/macro_clocks.txt w]
puts $report "macro tap read_ps setup_ps hold_ps"
set partition_masters [expr {[info exists ::env(HZC_PARTITIONS)] ? $::env(HZC_PARTITIONS) : {}}]
set partitions {}
foreach inst $macros {
  if {[lsearch -exact $partition_masters [[$inst getMaster] getName]] >= 0} {
    lappend partitions $inst
    continue
  }
  set name [$inst getName]
  set feed [[$inst findITerm clk] getNet]
  while {[llength [$feed getBTerms]] == 0 && [string match sram_clock* [[[driver_of $feed] getInst] getName]]} {
    set first [[driver_of $feed] getInst]
    set feed [[$first findITerm A] getNet]
  }
  set input [$first findITerm A]
  set tap $feed
  lassign [macro_slacks $inst] read setup hold
  while {1} {
    set driver [driver_of $tap]
    if {$driver eq "NULL"} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} break
    $input connect $upper
    estimate_parasitics -placement
    lassign [macro_slacks $inst] new_read new_setup new_hold
    if {$new_setup < $setup_keep} {
      $input connect $tap
      estimate_parasitics -placement
      break
    }
    lassign [list $upper $new_read $new_setup $new_hold] tap read setup hold
  }
  puts $report "$name [$tap getName] [format %.1f $read] [format %.1f $setup] [format %.1f $hold]"
}
close $report
puts [exec cat $out/macro_clocks.txt]

# At the top: clock port buffers and the partitions' clock taps
if {[info exists ::env(HZC_PARTITIONS)]} {
  source $::env(HZC_SCRIPTS)/partition_clocks.tcl
}

foreach buffer $chain {
  set_dont_touch $buffer
}

# Repair at both corners. The HB delay cells, which the platform bars, may serve hold here.
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $::env(HZC_HOLD_CELLS)]
repair_timing_helper
set_dont_use [get_lib_cells $::env(HZC_HOLD_CELLS)]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Summary for the run record
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr hold_cells
  }
}
set summary [open $out/cts_timing.txt w]
foreach corner $::env(CORNERS) {
  puts $summary "${corner}_wns_ps [format %.1f [worst_slack -max -scene $corner]]"
  puts $summary "${corner}_tns_ps [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $summary "${corner}_hold_wns_ps [format %.1f [worst_slack -min -scene $corner]]"
}
puts $summary "cells [llength [$block getInsts]]"
puts $summary "added_by_repair [expr {[llength [$block getInsts]] - $before}]"
puts $summary "hold_cells $hold_cells"
close $summary
puts [exec cat $out/cts_timing.txt]
foreach corner $::env(CORNERS) {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
