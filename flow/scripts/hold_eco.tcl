# Setup and hold on the routed wires, after detailed routing

# Global routing can only estimate the wires, and there the hold repair into the partitions' pins
# stops where setup looks short. Sign-off then read up to 11 ps of hold missing on the primitive
# inputs of the remap. The routed design is extracted here, and each partition input that keeps
# less than HZC_ECO_HOLD_MARGIN at the fast corner gets delay cells in front of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction alone leaves timing on the earlier wire estimates, and without the routed wires the
# remap's primitive inputs looked about 12 ps shorter on hold than in the final report. The routed
# parasitics reach timing through a SPEF written and read back.
proc extracted {} {
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# The port budgets count from the registers' mean arrival, which the hold cells have moved since
# the tree was built, so the constraints are read again as sign-off reads them. With
# HZC_ECO_ROUTED_SDC they are read on the routed wires: on the wire estimates the reference
# register came 8.7 ps late at the remap's primitive inputs.
set routed_sdc [expr {[info exists ::env(HZC_ECO_ROUTED_SDC)] && $::env(HZC_ECO_ROUTED_SDC)}]
if {$routed_sdc} {
  extracted
}
set ::clock_tree_built 1
source $::env(HZC_SDC)
if {[info exists ::env(HZC_FLOW_SDC)]} {
  source $::env(HZC_FLOW_SDC)
}
set_propagated_clock [all_clocks]
if {!$routed_sdc} {
  extracted
}
set margin $::env(HZC_ECO_HOLD_MARGIN)

# Setup on the routed wires. Where the repair at global routing left paths short at the slow
# corner, they are repaired once more on the extracted wires, and the cells that it changes are
# placed and routed again.
set setup_before [worst_slack -max -scene slow]
if {$setup_before < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_setup_drc.rpt -verbose 1
  extracted
}
set setup_after [worst_slack -max -scene slow]

proc short_inputs {block margin} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[sta::is_clock $pin]} continue
      set slack [get_property $pin slack_min]
      if {$slack < $margin && ![[$iterm getNet] isDoNotTouch]} {
        lappend found [list $iterm $pin $slack]
      } elseif {$slack < $margin} {
        lappend ::kept_inputs [list [get_full_name $pin] $slack]
      }
    }
  }
  return $found
}

# Each short input gets as many delay cells as bring it to the margin at the fast corner, but only as
# many as its setup slack at the slow corner can pay for while keeping HZC_ECO_SETUP_KEEP. The primitive
# inputs of the remap are short both ways, and two cells that sign-off did not need cost one of them
# 17 ps of setup.
set hold_step $::env(HZC_ECO_HOLD_STEP)
set setup_step $::env(HZC_ECO_SETUP_STEP)
set setup_keep $::env(HZC_ECO_SETUP_KEEP)
set report [open $::env(HZC_OUT)/hold_eco.txt w]
puts $report [format "setup at the slow corner after routing %.1f ps, after its repair %.1f ps" $setup_before $setup_after]
set ::kept_inputs {}
set short [short_inputs $block $margin]
puts $report "inputs under [format %.1f $margin] ps of hold at routing: [llength $short]"

# Branches kept as built, such as the partitions' scan_en and rst_n, take no delay cells
foreach entry $::kept_inputs {
  puts $report [format "%s hold %.1f ps on a net kept as built, no delay cells" {*}$entry]
}

# Hold everywhere on the routed wires, to HZC_ECO_REPAIR_HOLD_MARGIN, which covers the difference
# between the flow's routed parasitics and sign-off's near zero slack (hold census)
set repair_margin $::env(HZC_ECO_REPAIR_HOLD_MARGIN)
set hold_before [worst_slack -min -scene fast]
puts $report [format "hold at the fast corner after routing %.1f ps" $hold_before]
if {[llength $short] > 0 || $hold_before < $repair_margin} {
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  unset_dont_use [get_lib_cells $::env(HZC_HOLD_CELLS)]
  foreach entry $short {
    lassign $entry iterm pin slack
    set setup [get_property $pin slack_max]
    set wanted [expr {int(ceil(($margin - $slack) / $hold_step))}]
    set affordable [expr {max(0, int(floor(($setup - $setup_keep) / $setup_step)))}]
    set cells [expr {min($wanted, $affordable)}]
    lassign [lrange [$iterm getAvgXY] end-1 end] x y
    set side [expr {[[$iterm getInst] getOrient] eq "MX" ? 2.0 : -2.0}]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $::env(HZC_ECO_HOLD_CELL) -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side}]] \
        -buffer_name hold_eco -net_name hold_eco_net
    }
    puts $report [format "%s hold %.1f ps setup %.1f ps, %d of %d delay cells" \
      [get_full_name $pin] $slack $setup $cells $wanted]
  }
  # The partitions' inputs keep the delay cells above, which their setup can pay for. The repair
  # does not see their budgets: on the first routed tops it made the derivative's primitive input
  # buffers into delay cells, 10 ps over their late budget. Their nets and the cells that drive
  # them, back to the first gate or port, are left alone.
  set kept {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      while {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL" || [$driver isDoNotTouch]} break
        $driver setDoNotTouch 1
        lappend kept $driver
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  repair_timing -hold -hold_margin $repair_margin
  foreach object $kept {
    $object setDoNotTouch 0
  }
  set_dont_use [get_lib_cells $::env(HZC_HOLD_CELLS)]
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  extracted
  puts $report "after: [llength [short_inputs $block $margin]] inputs under the margin"
  puts $report [format "cells added %d, hold at the fast corner %.1f ps" \
    [expr {[llength [$block getInsts]] - $cells_before}] [worst_slack -min -scene fast]]
}
close $report
puts [exec cat $::env(HZC_OUT)/hold_eco.txt]
