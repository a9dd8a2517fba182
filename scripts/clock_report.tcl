# Clock insertion delay and skew of hzc_top with its partitions read flat

proc fail {text} {
  puts "CLOCK FAILED: $text"
  exit 1
}

# Output of a script as text. A failure inside it ends the session.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    fail "$script: $error"
  }
  return $text
}

foreach name {HZC_CORNER HZC_LIBS HZC_TOP_NETLIST HZC_SLICE_NETLIST HZC_REMAP_NETLIST
              HZC_SLICE_SPEF HZC_REMAP_SPEF HZC_TOP_SPEF HZC_BOUNDARY_SPEF HZC_SDC HZC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {HZC_TOP_NETLIST HZC_SLICE_NETLIST HZC_REMAP_NETLIST HZC_SLICE_SPEF HZC_REMAP_SPEF
              HZC_TOP_SPEF HZC_BOUNDARY_SPEF HZC_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read '$::env($name)'"
  }
}
set corner $::env(HZC_CORNER)
set out $::env(HZC_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set partitions [concat $slices u_remap]
set clocks {clk pclk}

# Libraries, netlists and parasitics, as scripts/flat_timing.tcl reads them
sta::suppress_msg 1212
foreach library $::env(HZC_LIBS) {
  if {![file readable $library]} {
    fail "cannot read library $library"
  }
  read_liberty $library
}
read_verilog $::env(HZC_SLICE_NETLIST)
read_verilog $::env(HZC_REMAP_NETLIST)
read_verilog $::env(HZC_TOP_NETLIST)
if {![link_design hzc_top]} {
  fail "hzc_top did not link"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  set module [expr {$instance eq "u_remap" ? "hzc_remap" : "hzc_slice"}]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $module} {
    fail "$instance is not an instance of $module"
  }
  set pin [get_pins -quiet $instance/clk]
  if {![llength $pin] || [$pin net] eq "NULL"} {
    fail "$instance/clk is not connected in the top"
  }
}

# Any warning while reading a SPEF means that it and the netlist disagree.
proc read_parasitics {args} {
  set text [captured [list read_spef {*}$args]]
  puts -nonewline $text
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    fail "$warnings warnings while reading [lindex $args end]"
  }
}
foreach instance $slices {
  read_parasitics -path $instance $::env(HZC_SLICE_SPEF)
}
read_parasitics -path u_remap $::env(HZC_REMAP_SPEF)
read_parasitics $::env(HZC_TOP_SPEF)
# The nets joined across the partition pins replace both halves.
read_parasitics $::env(HZC_BOUNDARY_SPEF)

# Every clock net must carry parasitics: a driver in the clock network
# without them would make the insertion delay too short. Other unannotated
# drivers are only counted.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
    continue
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "the annotation report has no count of partially annotated drivers"
}

# Constraints: the functional SDC. The port budgets are not needed here, so
# the helper is left to read the clocks as ideal and give no reference pin;
# the tree is then propagated.
read_sdc $::env(HZC_SDC)
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "$::env(HZC_SDC) defines no clock $clock"
  }
}
set_propagated_clock [all_clocks]

set clock_unannotated 0
foreach name $unannotated {
  set driver [get_pins -quiet $name]
  if {([llength $driver] && [sta::is_clock $driver]) || (![llength $driver] && $name in $clocks)} {
    incr clock_unannotated
    lappend clock_names $name
  }
}
if {$clock_unannotated} {
  fail "$clock_unannotated drivers in the clock network carry no parasitics: [lrange $clock_names 0 4]"
}

# Measurement
# Each register counts at the midpoint of its early and late arrival of the
# rising clock edge, as the sign-off helper measures it. Clock gates,
# latches and the SRAM macros are no sinks.
proc level_of {pin} {
  set path [get_full_name [$pin instance]]
  set at [string first / $path]
  expr {$at < 0 ? "top" : [string range $path 0 $at-1]}
}

file mkdir $out
set report [open $out/report.txt w]
set table [open $out/registers.tsv w]
puts $table [join {clock level register late early midpoint} "\t"]
puts $report "generator scripts/clock_report.tcl"
puts $report "session $corner func"
puts $report "unannotated [llength $unannotated]"

foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  puts $report [format "clock %s period_ps %.1f" $clock $period]

  # The SDC's driving cell at the port: arrival at the loads of the port net
  set port_loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $clock] -filter "direction == input"] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend port_loads $time
    }
  }
  if {![llength $port_loads]} {
    fail "the port $clock drives no timed input pin"
  }
  puts $report [format "port_load %s %d %.1f" $clock [llength $port_loads] [tcl::mathfunc::max {*}$port_loads]]

  # Falling-edge registers would be left out; count them so that none is lost
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  puts $report "falling $clock $falling"

  set times {}
  set untimed 0
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        lappend macros [expr {($late + $early) / 2.0}]
      }
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      incr untimed
      continue
    }
    set level [level_of $pin]
    set time [expr {($late + $early) / 2.0}]
    dict lappend times $level [list $time $late $early]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $clock $level [get_full_name $pin] $late $early $time]
  }
  puts $report "untimed $clock $untimed"
  if {[llength $macros]} {
    puts $report [format "macros %s %d %.1f %.1f" $clock [llength $macros] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  } else {
    puts $report "macros $clock 0 - -"
  }
  foreach level [concat top $partitions] {
    if {![dict exists $times $level]} continue
    set mids {}
    set lates {}
    set earlies {}
    foreach entry [dict get $times $level] {
      lassign $entry time late early
      lappend mids $time
      lappend lates $late
      lappend earlies $early
    }
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    puts $report [format "level %s %s %d %.1f %.1f %.1f %.1f %.1f" $clock $level [llength $mids] \
      [tcl::mathfunc::min {*}$mids] $mean [tcl::mathfunc::max {*}$mids] \
      [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
  }
}
close $table
puts $report "end"
close $report
