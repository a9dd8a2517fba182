# Checks of the placed design that stop the flow, then timing at the slow corner, DEF and abstract

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HZC_OUT)
file mkdir $out
set failures {}

# Spare cells stay where detailed placement put them, so that no later step moves them. Each spare
# and each group's centre are written down as placed, and the spare cell report holds the final
# layout to them.
set spares 0
set boxes {}
set cells [open $out/spare_cells.tsv w]
puts $cells "instance\tmaster\tx_um\ty_um"
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
  $inst setPlacementStatus FIRM
  incr spares
  set box [$inst getBBox]
  puts $cells [format "%s\t%s\t%.4f\t%.4f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if {![dict exists $boxes $group]} {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  lassign [dict get $boxes $group] x_low y_low x_high y_high count
  dict set boxes $group [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
    [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}] [expr {$count + 1}]]
}
close $cells
if {$spares == 0} {
  lappend failures "no spare cells"
}
set plan [open $out/spare_groups.tsv w]
puts $plan "group\tx_um\ty_um\tcells"
foreach group [lsort [dict keys $boxes]] {
  lassign [dict get $boxes $group] x_low y_low x_high y_high count
  puts $plan [format "%s\t%.4f\t%.4f\t%d" $group [expr {($x_low + $x_high) / 2.0 / $dbu}] \
    [expr {($y_low + $y_high) / 2.0 / $dbu}] $count]
}
close $plan

# Every endpoint timed
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set unconstrained [string trim $unconstrained]
if {$unconstrained ne ""} {
  puts $unconstrained
  lappend failures "unconstrained endpoints"
}

# Macros fixed, inside the core, on the manufacturing grid and apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set seen [$other getBBox]
    if {[$box xMin] < [$seen xMax] && [$seen xMin] < [$box xMax] &&
        [$box yMin] < [$seen yMax] && [$seen yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch { check_placement } violations] || $violations > 0} {
  lappend failures "placement check: $violations"
}

# Every supply pin on its net, and both grids whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open > 0} {
  lappend failures "$open unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    puts $message
    lappend failures "grid of $net is not whole"
  }
}

# Timing at the slow corner, clocks ideal
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/3_placed_hold.rpt
set summary [open $out/placed_timing.txt w]
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "cells [expr {[llength [$block getInsts]] - $spares}]"
puts $summary "spare_cells $spares"
close $summary

# Partition budgets at the top
if {[info exists ::env(HZC_BUDGET_TABLES)]} {
  source $::env(HZC_SCRIPTS)/budget_report.tcl
  budget_report placed
}

write_def $out/placed.def

# No constraint that matches nothing. The SDC is read once more, last, to catch its warnings.
with_output_to_variable warnings { read_sdc $::env(HZC_SDC) }
set unmatched [lsearch -all -inline -regexp [split $warnings \n] {not found|does nothing}]
if {[llength $unmatched] > 0} {
  puts [join $unmatched \n]
  lappend failures "[llength $unmatched] constraints match nothing"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAILED: $failure"
  }
  utl::error FLW 740 "placed design fails [llength $failures] checks"
}
