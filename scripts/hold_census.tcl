# Hold cells of one level's routed netlist, one mode and one set of parasitics a session

proc fail {text} {
  puts "HOLD FAILED: $text"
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
  format %.3f [expr {$seconds * 1e12}]
}

foreach name {HZC_LEVEL HZC_MODE HZC_PARASITICS HZC_LIBS HZC_NETLIST HZC_SPEF HZC_SDC HZC_MACROS
              HZC_PARTITIONS HZC_CENSUS HZC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(HZC_LEVEL)
set mode $::env(HZC_MODE)
set out $::env(HZC_OUT)
set census $::env(HZC_CENSUS)
set partitions $::env(HZC_PARTITIONS)
foreach name {HZC_NETLIST HZC_SPEF HZC_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read '$::env($name)'"
  }
}

# Libraries: the cells at FF, the macros' typical views and, at the top, the
# partitions' FF views. The kit's libraries warn about every timing group on
# an output pin.
sta::suppress_msg 1212
foreach library $::env(HZC_LIBS) {
  if {![file readable $library]} {
    fail "cannot read library $library"
  }
  read_liberty $library
}

read_verilog $::env(HZC_NETLIST)
if {![link_design $level]} {
  fail "$level did not link"
}

# Parasitics. A warning means that the SPEF and the netlist disagree.
proc read_parasitics {path} {
  set text [captured [list read_spef $path]]
  puts -nonewline $text
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    fail "$warnings warnings while reading $path"
  }
}

# Constraints, as the sign-off session reads them: the tree is built, and
# the helper leaves the macros (SRAMs and, at the top, the partitions) out of
# the registers whose mean clock arrival places the port delays. Its own
# list of macros comes from the layout database, which sta does not read.
set ::clock_tree_built 1
rename ::source ::census_source
proc ::source {args} {
  set result [uplevel 1 [list ::census_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} { return $::env(HZC_MACROS) }
    set ::census_helper 1
  }
  return $result
}
# Sign-off reads the parasitics before the constraints, so that the port
# delays are placed on the extracted clock tree, and again after them, since
# the timer keeps the reduced nets it made before set_load.
read_parasitics $::env(HZC_SPEF)
read_sdc $::env(HZC_SDC)
rename ::source {}
rename ::census_source ::source
if {![info exists ::census_helper]} {
  fail "$::env(HZC_SDC) did not source the sign-off helper"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(HZC_SPEF)

# Annotation. A driver counts as loaded when it reaches a pin of another
# instance, since a full adder's CON feeding its own SN has no wire.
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
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section none
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
    if {[other_loads $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set driver $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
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

file mkdir $out
set report [open $out/report.txt w]
puts $report "generator scripts/hold_census.tcl"
puts $report "session $level $mode $::env(HZC_PARASITICS)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $report "reference [join [split $key ,] { }]"
}
puts $report "annotation unloaded $unloaded"

set hold [dict create]
set behind [dict create]
if {$census} {
  # Hold cells: the flow's hold* and hold_eco* buffers and delay cells, and the
  # HB delay cells of any name. A hold* instance that is no buffer (the remap's
  # own hold register) is listed apart. Spare delay cells drive nothing and are
  # no hold cells.
  set hold [dict create]
  foreach instance [get_cells *] {
    set name [get_full_name $instance]
    if {[string match spare_g* $name]} continue
    set master [get_property $instance ref_name]
    set library [$instance liberty_cell]
    set buffer [expr {$library ne "NULL" && [$library is_buffer]}]
    if {[string match hold* $name]} {
      if {!$buffer} {
        puts $report "excluded $name $master"
        continue
      }
      dict set hold $name [list $instance [expr {[string match hold_eco* $name] ? "hold_eco" : "hold"}]]
    } elseif {[regexp {^HB[1-4]xp67_} $master]} {
      dict set hold $name [list $instance other_name]
    }
  }

  set registers [dict create]
  foreach instance [all_registers -cells] {
    dict set registers [get_full_name $instance] 1
  }

  # The kind of endpoint that a pin is
  proc endpoint_kind {pin} {
    global registers partitions
    if {[$pin is_top_level_port]} {
      return output
    }
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    set port [lindex [split [get_full_name $pin] /] end]
    if {$master in $partitions} {
      return partition
    }
    if {[string match fakeram* $master]} {
      return sram
    }
    if {[dict exists $registers [get_full_name $instance]]} {
      if {$port eq "D"} {
        return register_d
      }
      if {$port in {SI SE}} {
        return scan
      }
    }
    return other
  }

  # From each hold cell through buffers, inverters and other hold cells to the
  # first pins of anything else. A pin of a register, an SRAM, a partition or an
  # output port is an endpoint; past a logic gate the timing graph gives the
  # endpoints behind it.
  proc repeater {instance} {
    global hold
    set library [$instance liberty_cell]
    expr {[dict exists $hold [get_full_name $instance]]
          || ($library ne "NULL" && ([$library is_buffer] || [$library is_inverter]))}
  }

  proc stops_here {pin} {
    global registers partitions
    if {[$pin is_top_level_port]} {
      return 1
    }
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    expr {$master in $partitions || [string match fakeram* $master]
          || [dict exists $registers [get_full_name $instance]]}
  }

  set behind [dict create]
  dict for {name entry} $hold {
    lassign $entry instance kind
    puts $report "cell $name [get_property $instance ref_name] $kind"
    set queue [list $instance]
    set seen [dict create $name 1]
    set reached [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      set pins [$current pin_iterator]
      while {[$pins has_next]} {
        set driver [$pins next]
        if {[get_property $driver direction] ne "output"} continue
        set connected [$driver connected_pin_iterator]
        while {[$connected has_next]} {
          set load [$connected next]
          if {$load eq $driver} continue
          if {[$load is_top_level_port]} {
            if {[get_property $load direction] eq "output"} {
              dict set reached [get_full_name $load] [list $load direct]
            }
            continue
          }
          if {[get_property $load direction] ne "input"} continue
          set next [$load instance]
          if {[repeater $next]} {
            if {![dict exists $seen [get_full_name $next]]} {
              dict set seen [get_full_name $next] 1
              lappend queue $next
            }
          } elseif {[stops_here $load]} {
            dict set reached [get_full_name $load] [list $load direct]
          } else {
            foreach end [sta::get_fanout -from $load -endpoints_only -flat] {
              if {![dict exists $reached [get_full_name $end]]} {
                dict set reached [get_full_name $end] [list $end logic]
              }
            }
          }
        }
        $connected finish
      }
      $pins finish
    }
    if {![dict size $reached]} {
      puts $report "reach $name - none direct"
    }
    dict for {pin_name value} $reached {
      lassign $value pin how
      set end_kind [endpoint_kind $pin]
      set master [expr {[$pin is_top_level_port] ? "-" : [get_property [$pin instance] ref_name]}]
      puts $report "reach $name $pin_name $end_kind $how $master"
      dict set behind $pin_name 1
    }
  }
}

# Worst hold slack of every endpoint over all minimum-delay checks (hold,
# removal, clock gating), and for each endpoint behind hold cells the hold
# cells on its worst path with the delay of each, from its input pin to its
# output pin on the path. Each path is read at once, since a later search may
# free it.
proc path_cells {end} {
  global hold
  set cells {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [$point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $hold $instance]} {
        lappend cells $instance [ps [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

set worst [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  set slack [$end slack]
  if {[dict exists $worst $name] && $slack >= [lindex [dict get $worst $name] 0]} continue
  set cells [expr {[dict exists $behind $name] ? [path_cells $end] : {}}]
  dict set worst $name [list $slack [string map {" " _} [$end check_role]] $cells]
}
if {![dict size $worst]} {
  fail "no hold check found"
}
puts $report "worst hold [ps [sta::worst_slack_cmd min]] setup [ps [sta::worst_slack_cmd max]] endpoints [dict size $worst]"

set file [open $out/slacks.tsv w]
puts $file "# generator scripts/hold_census.tcl, $level $mode $::env(HZC_PARASITICS)"
dict for {name entry} $worst {
  lassign $entry slack role
  puts $file "$name\t[ps $slack]\t$role"
}
close $file

dict for {name _} $behind {
  if {![dict exists $worst $name]} {
    puts $report "path $name untimed"
    continue
  }
  lassign [dict get $worst $name] slack role cells
  puts $report [join [list path $name [ps $slack] $role {*}$cells] " "]
}

puts $report "end"
close $report
