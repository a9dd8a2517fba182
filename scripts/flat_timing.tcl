# Flat timing of hzc_top with its partitions, one corner and mode a session

proc fail {text} {
  puts "FLAT FAILED: $text"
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

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

foreach name {HZC_CORNER HZC_MODE HZC_LIBS HZC_TOP_NETLIST HZC_SLICE_NETLIST HZC_REMAP_NETLIST
              HZC_SLICE_SPEF HZC_REMAP_SPEF HZC_TOP_SPEF HZC_BOUNDARY_SPEF HZC_SDC HZC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(HZC_CORNER)
set mode $::env(HZC_MODE)
set out $::env(HZC_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set partitions [concat $slices u_remap]

foreach name {HZC_TOP_NETLIST HZC_SLICE_NETLIST HZC_REMAP_NETLIST HZC_SLICE_SPEF HZC_REMAP_SPEF
              HZC_TOP_SPEF HZC_BOUNDARY_SPEF HZC_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read '$::env($name)'"
  }
}

# Libraries
# The kit's libraries warn about every timing group on an output pin.
sta::suppress_msg 1212
foreach library $::env(HZC_LIBS) {
  if {![file readable $library]} {
    fail "cannot read library $library"
  }
  read_liberty $library
}

# Netlists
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
}

# Partition pins without a net in the top. An open input fails, and an
# open output is only listed.
set open_inputs {}
set open_outputs {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[$pin net] ne "NULL"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend open_inputs [get_full_name $pin]
    } else {
      lappend open_outputs [get_full_name $pin]
    }
  }
}
if {[llength $open_inputs]} {
  fail "partition inputs not connected in the top: [lrange $open_inputs 0 9]"
}

# Parasitics
# Any warning while reading, such as a pin that is not on its net, means the
# SPEF and the netlist disagree.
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
# The joined nets across the partition pins go last, so that they replace
# the two halves that the top and the partition SPEFs each hold.
read_parasitics $::env(HZC_BOUNDARY_SPEF)

# Annotation
# A driver counts as loaded when it reaches a pin of another instance, since
# a full adder's CON feeding its own SN has no wire to extract.
proc other_loads {name} {
  set driver [get_pins -quiet $name]
  set own ""
  if {[llength $driver]} {
    set own [get_full_name [$driver instance]]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    fail "annotation report names $name, which is neither a pin nor a port"
  }
  set count 0
  foreach pin [sta::get_fanout -from $driver -pin_levels 1 -flat] {
    set instance [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
    if {$instance ne $own} {
      incr count
    }
  }
  return $count
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated {}
set unloaded 0
set partial {}
foreach line [split $annotation "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    if {[other_loads $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set driver $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    if {[lindex $partial end] ne $driver} {
      lappend partial $driver
    }
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "the annotation report has no count of partially annotated drivers"
}
if {[llength $unannotated] || [llength $partial]} {
  fail "annotation is incomplete: [llength $unannotated] loaded drivers without parasitics\
    ([lrange $unannotated 0 4]), [llength $partial] with some loads missing ([lrange $partial 0 4])"
}

# Constraints, as sign-off reads them once the tree is built
# The helper places port delays at the register nearest the mean clock
# arrival. Sign-off sees only the top's own registers there, the partitions
# being macros, so here the helper is given the same registers.
set ::clock_tree_built 1
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""
      && [info commands ::clock_arrival::flat_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::flat_latencies $skip] {
        dict for {pin corners} $pins {
          if {[string first / [get_full_name [$pin instance]]] < 0} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}
read_sdc $::env(HZC_SDC)
rename ::source {}
rename ::flat_source ::source
if {[info commands ::clock_arrival::flat_latencies] eq ""} {
  fail "$::env(HZC_SDC) did not source the sign-off helper"
}
set_propagated_clock [all_clocks]

# The SDC derates the macros by their library cells and skips the line
# quietly when none match, so we count them here.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set macro_count [llength [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]]

# Report
file mkdir $out
set report [open $out/report.txt w]
puts $report "generator scripts/flat_timing.tcl"
puts $report "session $corner $mode"

set period [get_property [get_clocks clk] period]
puts $report "period_ps [format %.1f $period]"
foreach clock {clk pclk} {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} {
    fail "the SDC placed the port delays of $clock at [llength $chosen] reference pins"
  }
  puts $report "reference $clock [lindex [split [lindex $chosen 0] ,] 1]"
}
puts $report "annotation unloaded $unloaded"
puts $report [string trim "open_outputs [llength $open_outputs] [join $open_outputs { }]"]
puts $report "derated_macros [llength $macro_cells] instances $macro_count"

# Worst slack and misses
proc path_ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

proc by_slack {first second} {
  expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack]}
}

# Paths with input pins, capacitance, slew and fanout, to one decimal
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 1 1 1 0 0
sta::set_report_path_digits 1
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set misses 0
  foreach end [path_ends $side -slack_max 0] {
    if {[$end slack] < 0} {
      incr misses
    }
  }
  puts $report "$check [ps $worst] misses $misses"
  set ends [lsort -command by_slack [find_timing_paths -path_delay $side -group_path_count 10]]
  set text [captured {sta::report_path_ends [lrange $ends 0 9]}]
  if {[llength $ends] && ![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "the $check paths were not reported"
  }
  set file [open $out/$check.rpt w]
  puts $file "Worst [llength [lrange $ends 0 9]] $check paths, $corner $mode, from scripts/flat_timing.tcl\n"
  puts $file $text
  close $file
}

# Unclocked registers and unconstrained endpoints, by level
set text [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]
set listed {unclocked {} unconstrained {}}
set counted {unclocked 0 unconstrained 0}
set section ""
foreach line [split $text "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (unclocked|unconstrained) \S+( \S+)?\.$} $line -> count heading]} {
    set section $heading
    dict set counted $section $count
  } elseif {$section ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } else {
    fail "unparsed line from check_setup: $line"
  }
}
dict for {section names} $listed {
  if {[llength $names] != [dict get $counted $section]} {
    fail "check_setup counts [dict get $counted $section] $section pins and lists [llength $names]"
  }
  set levels [dict create top 0]
  foreach instance $partitions {
    dict set levels $instance 0
  }
  set spares $levels
  foreach name $names {
    set level [lindex [split $name /] 0]
    set level [expr {[dict exists $levels $level] ? $level : "top"}]
    # Spare flops have their clock tied low, and are counted apart
    if {$section eq "unclocked" && [string match spare_g* [lindex [split $name /] end-1]]} {
      dict incr spares $level
    } else {
      dict incr levels $level
    }
  }
  dict for {level count} $levels {
    puts $report "$section $level $count"
  }
  if {$section eq "unclocked"} {
    dict for {level count} $spares {
      puts $report "spare_unclocked $level $count"
    }
  }
}

# Partition ports, grouped by the word before the first underscore and by
# direction. Reset, scan and test ports stand alone.
proc port_groups {instance} {
  set groups {}
  foreach pin [get_pins $instance/*] {
    set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""]
    if {$port eq "clk"} continue
    if {$port ni {rst_n scan_en scan_in scan_out test_mode}} {
      set port [lindex [split $port _] 0]
    }
    dict lappend groups "$port [get_property $pin direction]" $pin
  }
  return $groups
}

proc worst_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

foreach instance $partitions {
  dict for {group pins} [port_groups $instance] {
    set fields [list boundary $instance {*}$group [llength $pins]]
    foreach side {max min} {
      set end [worst_through $pins $side]
      if {$end eq ""} {
        lappend fields none - -
      } else {
        lappend fields [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]]
      }
    }
    puts $report [join $fields " "]
  }
}

# Clock arrival at the registers
# Each register counts at the midpoint of its early and late arrival, as the
# helper measures it. Clock gates, latches and macros are no sinks.
proc level_of {pin} {
  set path [get_full_name [$pin instance]]
  set at [string first / $path]
  expr {$at < 0 ? "top" : [string range $path 0 $at-1]}
}

proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set mean_of {}
foreach clock {clk pclk} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set time [arrival $pin]
    if {[string is double -strict $time]} {
      dict lappend times [level_of $pin] $time
    }
  }
  dict for {level values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$level eq "top"} {
      dict set mean_of $clock $mean
    }
    puts $report [format "arrival %s %s %d %.1f %.1f %.1f" $clock $level [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
if {![dict exists $mean_of clk]} {
  fail "no register of the top is clocked by clk"
}

# Partition registers on port paths, against the top's mean. clk, rst_n,
# scan_en and test_mode reach nearly every register and are left out.
set window [expr {max(0.05 * $period, 30.0)}]
puts $report [format "window_ps %.1f" $window]
set top_mean [dict get $mean_of clk]
foreach instance $partitions {
  set clock_pins {}
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in {clk rst_n scan_en test_mode}} continue
    if {[get_property $pin direction] eq "input"} {
      set found [sta::get_fanout -from $pin -endpoints_only -flat]
    } else {
      set found [sta::get_fanin -to $pin -startpoints_only -flat]
    }
    foreach end $found {
      if {[$end is_top_level_port]} continue
      set register [$end instance]
      if {[string match fakeram* [get_property $register ref_name]]} continue
      foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"] {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set times {}
  set farthest ""
  set distance 0.0
  dict for {name pin} $clock_pins {
    set time [arrival $pin]
    if {![string is double -strict $time]} continue
    lappend times $time
    if {abs($time - $top_mean) >= $distance} {
      set distance [expr {abs($time - $top_mean)}]
      set farthest $name
    }
  }
  if {![llength $times]} {
    fail "no clocked register found on the ports of $instance"
  }
  puts $report [format "port_registers %s %d %.1f %.1f %.1f %s" $instance [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $distance $farthest]
}

# Context of each partition pin, for the partitions' port budgets
# Times count from the mean clock arrival of the partition's own registers,
# late for the maximum and early for the minimum, as its constraints count
# them. Inputs take the latest arrival at a load inside and the earliest at
# the driver outside; outputs the earliest setup requirement at the driver
# inside and the latest hold requirement at a load outside.
# The first four figures count every clock and every endpoint. The clk_
# columns count only paths launched (inputs) or captured (outputs) by clk,
# and outputs only paths that end outside every partition, since a path into
# another partition is judged at that partition's input. partition_ends
# counts the clk endpoints inside a partition that an output reaches.

# Launch clock of a path, from its tag such as "12 default ^max clk ^ clk_src
# clk ...". No other accessor gives it. Clock network and unclocked paths give
# an empty name, and a tag we cannot read ends the session.
proc launch_clock {path} {
  set tag [$path tag]
  if {![regexp {^\d+ \S+ [\^v](?:max|min) (?:unclocked|(\S+) [\^v]( \(clock prop\))?)(?: |$)} $tag \
        -> clock network]} {
    fail "cannot read the launch clock of the path tag '$tag'"
  }
  expr {$network eq "" ? $clock : ""}
}

proc clk_arrival {leaf side} {
  set found ""
  foreach vertex [$leaf vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[launch_clock $path] ne "clk"} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

# Required time at one of the given leaf pins over the clk paths through an
# output, with the endpoints inside partitions counted apart. Each edge at the
# pin is searched on its own, because an endpoint keeps only its worst path.
proc clk_required {pin leaves side partitions} {
  set found ""
  set inside {}
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_through $pin -to [get_clocks clk] -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      if {[lindex [split $endpoint /] 0] in $partitions} {
        dict set inside $endpoint 1
        continue
      }
      set slack [get_property $end slack]
      set crossed 0
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] ni $leaves} continue
        set crossed 1
        set arrival [get_property $point arrival]
        set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        if {$found eq "" || ($side eq "max" ? $time < $found : $time > $found)} {
          set found $time
        }
      }
      if {!$crossed} {
        fail "the $side path through [get_full_name $pin] to $endpoint passes none of [join $leaves { }]"
      }
    }
  }
  return [list $found [dict size $inside]]
}

proc tenth {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# All vertex figures are read before the first search of this section,
# because a search with -through leaves its own paths on the vertices.
set rows {}
foreach instance $partitions {
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} continue
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] end] eq "clk"} continue
    set direction [get_property $pin direction]
    set inside {}
    set outside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {![$leaf is_leaf]} continue
      set side [expr {[string match $instance/* [get_full_name $leaf]] ? "inside" : "outside"}]
      lappend $side $leaf
    }
    $connected finish
    set arrival_max ""
    set arrival_min ""
    set required_max ""
    set required_min ""
    set clk_arrival_max ""
    set clk_arrival_min ""
    set drivers {}
    set loads {}
    foreach leaf $inside {
      foreach edge {rise fall} {
        set arrival [get_property $leaf arrival_max_$edge]
        set slack [get_property $leaf slack_max_$edge]
        if {$direction eq "input" && [get_property $leaf direction] eq "input" && [string is double -strict $arrival]} {
          if {$arrival_max eq "" || $arrival > $arrival_max} { set arrival_max $arrival }
        }
        if {$direction eq "output" && [get_property $leaf direction] eq "output"
            && [string is double -strict $arrival] && [string is double -strict $slack]} {
          set required [expr {$arrival + $slack}]
          if {$required_max eq "" || $required < $required_max} { set required_max $required }
        }
      }
      if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
        set time [clk_arrival $leaf max]
        if {$time ne "" && ($clk_arrival_max eq "" || $time > $clk_arrival_max)} { set clk_arrival_max $time }
      }
      if {[get_property $leaf direction] eq "output"} {
        lappend drivers [get_full_name $leaf]
      }
    }
    foreach leaf $outside {
      foreach edge {rise fall} {
        set arrival [get_property $leaf arrival_min_$edge]
        set slack [get_property $leaf slack_min_$edge]
        if {$direction eq "input" && [get_property $leaf direction] eq "output" && [string is double -strict $arrival]} {
          if {$arrival_min eq "" || $arrival < $arrival_min} { set arrival_min $arrival }
        }
        if {$direction eq "output" && [get_property $leaf direction] eq "input"
            && [string is double -strict $arrival] && [string is double -strict $slack]} {
          set required [expr {$arrival - $slack}]
          if {$required_min eq "" || $required > $required_min} { set required_min $required }
        }
      }
      if {$direction eq "input" && [get_property $leaf direction] eq "output"} {
        set time [clk_arrival $leaf min]
        if {$time ne "" && ($clk_arrival_min eq "" || $time < $clk_arrival_min)} { set clk_arrival_min $time }
      }
      if {[get_property $leaf direction] eq "input"} {
        lappend loads [get_full_name $leaf]
      }
    }
    set fields [list $instance [lindex [split $name /] end] $direction [format %.1f $late_mean] [format %.1f $early_mean]]
    foreach value [list $arrival_max $arrival_min $required_max $required_min $clk_arrival_max $clk_arrival_min] {
      lappend fields [tenth $value]
    }
    lappend rows [list $pin $direction $drivers $loads $fields]
  }
}

# Outputs through their paths
set context [open $out/context.tsv w]
puts $context [join {instance pin direction late_mean early_mean arrival_max arrival_min required_max required_min
                     clk_arrival_max clk_arrival_min clk_required_max clk_required_min
                     partition_ends_max partition_ends_min} "\t"]
foreach row $rows {
  lassign $row pin direction drivers loads fields
  if {$direction eq "output"} {
    lassign [clk_required $pin $drivers max $partitions] required_max ends_max
    lassign [clk_required $pin $loads min $partitions] required_min ends_min
    lappend fields [tenth $required_max] [tenth $required_min] $ends_max $ends_min
  } else {
    lappend fields - - - -
  }
  puts $context [join $fields "\t"]
}
close $context

puts $report "end"
close $report
