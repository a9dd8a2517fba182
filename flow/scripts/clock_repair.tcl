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

# Register leaf nearest to an SRAM clock pin, with its place
proc nearest_sink {iterm sinks} {
  lassign [lrange [$iterm getAvgXY] end-1 end] pin_x pin_y
  set best ""
  foreach sink $sinks {
    lassign $sink net_name sink_x sink_y
    set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list $net_name $sink_x $sink_y $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 750 "no leaf of the register tree for [[$iterm getInst] getName]"
  }
  return $best
}

# Two buffers from a place near the registers to the SRAM clock pin, the second 2 um from the pin
proc pin_buffers {iterm x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  lassign [lrange [$iterm getAvgXY] end-1 end] pin_x pin_y
  set side [expr {$pin_x - [[$inst getBBox] xMin] < [[$inst getBBox] xMax] - $pin_x ? -1 : 1}]
  set buffers {}
  foreach {x y} [list $x $y [expr {$pin_x + $side * 2.0 * $dbu}] $pin_y] {
    lappend buffers [insert_buffer -buffer_cell $::env(HZC_MACRO_CLOCK_BUFFER) \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock -net_name sram_clock_net]
  }
  return $buffers
}

# Each SRAM clock pin joins the leaf of the nearest register through two buffers, one at that
# register and one at the pin. The pin stands at the far end of the SRAM edge, some 90 um from any
# register, and carries 25 fF, which would otherwise load the leaf and slow its edge.
set dbu [$block getDbUnitsPerMicron]
set macros {}
set chain {}
foreach iterm $::hzc_macro_clocks {
  set name [[$iterm getInst] getName]
  lassign [nearest_sink $iterm $sinks] best best_x best_y best_distance
  $iterm connect [$block findNet $best]
  lappend chain {*}[pin_buffers $iterm $best_x $best_y]
  lappend macros [$iterm getInst]
  puts "$name clocked from $best, [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Gated SRAM clocks. The gate's clock pin goes back on the clock port's net, where the ungated SRAM
# was tapped, and the gate stands at the nearest register, where the first buffer stood. The same
# two buffers carry its output to the pin: an ICGx1 alone would drive the 25 fF pin with an edge of
# about 360 ps at the slow corner, over the SRAM's 227 ps limit.
set port_net [[$block findBTerm clk] getNet]
set bank_gates {}
set bank_pins {}
foreach pair $::hzc_bank_gates {
  lassign $pair gate iterm
  set name [[$iterm getInst] getName]
  lassign [nearest_sink $iterm $sinks] best best_x best_y best_distance
  $gate setLocation [expr {int($best_x)}] [expr {int($best_y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $port_net
  lappend chain {*}[pin_buffers $iterm $best_x $best_y]
  lappend bank_gates $gate
  lappend bank_pins [get_pins $name/[[$iterm getMTerm] getName]]
  puts "$name gated by [$gate getName] on [$port_net getName], at the register of $best"
}

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(HZC_SDC)
if {[info exists ::env(HZC_FLOW_SDC)]} {
  source $::env(HZC_FLOW_SDC)
}
estimate_parasitics -placement

# Register tree behind the gated banks. The banks lead the registers by about the register tree's
# insertion delay, and the bank reads into the compare lanes and merge columns rely on that lead.
# The gates lengthen the banks' branches, so delay buffers go in at the root of the register tree,
# one at a time, until the lead at the slow corner is back to HZC_BANK_LEAD, less a tolerance of
# about an eighth of one buffer's delay.
proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set report [open $out/macro_clocks.txt w]
if {[llength $bank_gates]} {
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    lappend registers $pin
  }
  set root_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $bank_gates [$iterm getInst]] < 0} {
      lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [lrange [$iterm getAvgXY] end-1 end] root_x root_y
    }
  }
  set delays 0
  while {1} {
    set lead [expr {[mean_late $registers] - [mean_late $bank_pins]}]
    puts "bank lead [format %.1f $lead] ps with $delays delay buffers at the register root"
    if {$lead >= $::env(HZC_BANK_LEAD) - $::env(HZC_BANK_LEAD_TOLERANCE) || $delays >= $::env(HZC_BANK_DELAY_LIMIT)} break
    lappend chain [insert_buffer -buffer_cell $::env(HZC_BANK_DELAY_BUFFER) -load_pins $root_pins \
      -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
      -buffer_name clock_delay -net_name clock_delay_net]
    incr delays
    estimate_parasitics -placement
  }
  if {$lead < $::env(HZC_BANK_LEAD) - $::env(HZC_BANK_LEAD_TOLERANCE)} {
    utl::error FLW 751 "bank lead [format %.1f $lead] ps after $delays delay buffers, short of $::env(HZC_BANK_LEAD) ps"
  }
  foreach gate $bank_gates {
    set_dont_touch [get_cells [$gate getName]]
  }
  puts $report "bank_lead_ps [format %.1f $lead] delay_buffers $delays registers [format %.1f [mean_late $registers]] banks [format %.1f [mean_late $bank_pins]]"
}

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
