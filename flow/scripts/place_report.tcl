# Checks of the placed design that stop the flow, then timing at the slow corner, DEF and abstract

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(HZC_OUT)
file mkdir $out
set failures {}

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
puts $summary "cells [llength [$block getInsts]]"
close $summary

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
