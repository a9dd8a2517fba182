# The top's part of every partition port against its budget, from the flow's own timing
#
# The partitions are timed by budget views, whose arcs put zero slack at each budget's edge less
# its margin, so a port's late part is its budget maximum less margin and setup slack, and its
# early part its budget minimum plus margin and hold slack. These are estimates, and flat timing
# with the real views decides.

proc budget_group {port} {
  set base [regsub {\[\d+\]$} $port ""]
  if {$base in {rst_n scan_en scan_in scan_out test_mode}} {
    return $base
  }
  lindex [split $base _] 0
}

# Hold cells next to a pin: up its driver chain for an input, down its buffered fanout for an output
proc budget_hold_cells {iterm} {
  set count 0
  set net [$iterm getNet]
  if {[$iterm isInputSignal]} {
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      if {[string match hold* [$inst getName]]} { incr count }
      set net [[$inst findITerm A] getNet]
    }
    return $count
  }
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set inst [$other getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      if {[string match hold* [$inst getName]]} { incr count }
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  return $count
}

proc budget_report {stage} {
  set block [ord::get_db_block]
  set tables {}
  foreach table $::env(HZC_BUDGET_TABLES) {
    set level [file rootname [file tail $table]]
    set handle [open $table]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] pin direction low high early_margin late_margin
      dict set tables $level $pin [list $direction $low $high $early_margin $late_margin]
    }
    close $handle
  }

  set worst {}
  set real {}
  foreach inst [$block getInsts] {
    set level [[$inst getMaster] getName]
    if {![dict exists $tables $level]} continue
    dict for {pin entry} [dict get $tables $level] {
      lassign $entry direction low high early_margin late_margin
      set name "[$inst getName]/$pin"
      if {$low eq "-"} {
        lappend real $name
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 794 "$name is not connected"
      }
      set late [get_property [get_pins $name] slack_max]
      set early [get_property [get_pins $name] slack_min]
      set key [list $level [budget_group $pin] $direction]
      if {![dict exists $worst $key]} {
        dict set worst $key [list $high - - $low - - 0 0]
      }
      lassign [dict get $worst $key] max late_part late_pin min early_part early_pin holds pins
      if {[string is double -strict $late] && abs($late) < 1e6} {
        set part [expr {$high - $late_margin - $late}]
        if {$late_part eq "-" || $part > $late_part} {
          set late_part $part
          set late_pin $name
        }
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        set part [expr {$low + $early_margin + $early}]
        if {$early_part eq "-" || $part < $early_part} {
          set early_part $part
          set early_pin $name
        }
      }
      set cells [budget_hold_cells $iterm]
      incr holds $cells
      if {$cells > 0} { incr pins }
      dict set worst $key [list $max $late_part $late_pin $min $early_part $early_pin $holds $pins]
    }
  }

  set file [open $::env(HZC_OUT)/budget_$stage.txt w]
  puts $file "# Top's part of each partition port group in ps at $stage, estimated by the flow's timing against budget views"
  puts $file [join {level group direction late_part max late_left late_pin early_part min early_left early_pin hold_cells hold_pins} "\t"]
  set broken 0
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] max late_part late_pin min early_part early_pin holds pins
    set late_left [expr {$late_part eq "-" ? "-" : [format %.1f [expr {$max - $late_part}]]}]
    set early_left [expr {$early_part eq "-" ? "-" : [format %.1f [expr {$early_part - $min}]]}]
    foreach left [list $late_left $early_left] {
      if {$left ne "-" && $left < 0} { incr broken }
    }
    puts $file [join [concat $key [list [expr {$late_part eq "-" ? "-" : [format %.1f $late_part]}] $max $late_left $late_pin \
      [expr {$early_part eq "-" ? "-" : [format %.1f $early_part]}] $min $early_left $early_pin $holds $pins]] "\t"]
  }
  if {[llength $real] > 0} {
    puts $file "# Timed by their own arcs and not held to a budget here: [join [lsort $real] { }]"
  }
  close $file
  puts [exec cat $::env(HZC_OUT)/budget_$stage.txt]
  utl::info FLW 795 "$broken partition budget edges broken at $stage by the flow's estimate"
}
