# Worst setup path to each endpoint of one level, counted by path class

proc fail {text} {
  puts "CLASSES FAILED: $text"
  exit 1
}

proc step {script} {
  if {[catch {uplevel 1 $script} error]} {
    fail "[lindex [split [string trim $script] \n] 0]: $error"
  }
}

# Inputs
foreach name {HZC_LEVEL HZC_DB HZC_SDC HZC_LIBS HZC_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set level $::env(HZC_LEVEL)

# The derivative top lays out the product top's module
set design [expr {$level eq "hzc_top_2x2" ? "hzc_top" : $level}]
set out $::env(HZC_OUT)
set spef ""
if {[info exists ::env(HZC_SPEF)]} {
  set spef [string trim $::env(HZC_SPEF)]
}
set files [list HZC_DB $::env(HZC_DB) HZC_SDC $::env(HZC_SDC)]
if {$spef ne ""} {
  lappend files HZC_SPEF $spef
} elseif {![info exists ::env(HZC_RC)] || $::env(HZC_RC) eq ""} {
  fail "HZC_RC is not set, and without HZC_SPEF the wires are estimated from it"
} else {
  lappend files HZC_RC $::env(HZC_RC)
}
foreach library $::env(HZC_LIBS) {
  lappend files HZC_LIBS $library
}
foreach {name path} $files {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$name: cannot read '$path'"
  }
}

# Path classes, first match wins
set partitions {u_slice[0-3] u_remap}
set rules {
  hzc_slice {
    "bank read"            {[string match u_bank*.u_ram $from_cell]}
    "command input"        {$from_port && [string match cmd_* $from]}
    "result output"        {$to_port && [string match res_* $to]}
    "register to register" {$from_register && $to_register}
  }
  hzc_remap {
    "table read"           {[string match u_table_*.u_ram $from_cell] || $from_cell eq "u_rate_map.u_ram"}
    "primitive input"      {$from_port && ($from eq "prim_valid" || [string match prim_data* $from])}
    "warp arithmetic"      {[string match u_warp.* $from_cell] && [string match u_warp.* $to_cell]}
    "request output"       {$to_port && [string match req_* $to]}
    "register to register" {$from_register && $to_register}
  }
  hzc_top {
    "APB to core"          {($from_clock eq "pclk" && $to_clock eq "clk")
                            || ([string match u_apb_regs.* $from_cell] && [string match u_core_regs.* $to_cell])}
    "spine hops"           {[partition $from_cell] || [partition $to_cell]}
    "combiner"             {[string match u_combiner.* $to_cell]}
    "top ports"            {$from_port || $to_port}
    "register to register" {$from_register && $to_register}
  }
}
if {![dict exists $rules $design]} {
  fail "HZC_LEVEL is '$level', not one of [dict keys $rules] hzc_top_2x2"
}
set classes [concat [dict keys [dict get $rules $design]] other]

proc partition {cell} {
  foreach pattern $::partitions {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Libraries and layout
foreach library $::env(HZC_LIBS) {
  step {read_liberty $library}
}
step {read_db $::env(HZC_DB)}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  fail "$::env(HZC_DB) holds no block $design"
}

# Stop on a macro without a timing view, since it would drop out of every path.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      fail "macro [$master getName] has no timing view in HZC_LIBS"
    }
  }
}

# Parasitics and constraints
# Routed: mark the tree as built and read the wires before the SDC, so that
# its port delays hang on the mean clock arrival of the routed tree.
if {$spef ne ""} {
  set ::clock_tree_built 1
  step {read_spef $spef}
  step {read_sdc $::env(HZC_SDC)}
  step {set_propagated_clock [all_clocks]}
  set parasitics "extracted, $spef; propagated clocks"
} else {
  step {read_sdc $::env(HZC_SDC)}
  step {source $::env(HZC_RC)}
  step {estimate_parasitics -placement}
  set parasitics "estimated from placement; ideal clocks"
}
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  fail "$::env(HZC_SDC) defines no clock clk"
}

# Worst path to each endpoint
step {
  set paths [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
}
if {![llength $paths]} {
  fail "no constrained setup path"
}

proc describe {pin side} {
  upvar 1 $side name ${side}_port port ${side}_cell cell ${side}_register register
  set name [get_full_name $pin]
  set port [$pin is_top_level_port]
  set cell ""
  set register 0
  if {!$port} {
    set instance [$pin instance]
    set cell [get_full_name $instance]
    foreach property {is_sequential is_macro is_memory} {
      if {[get_property $instance $property]} {
        set register 1
      }
    }
  }
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  get_name $clock
}

set worst {}
set spares 0
step {
  foreach path $paths {
    describe [get_property $path startpoint] from
    describe [get_property $path endpoint] to
    if {[string match spare_* $from_cell] || [string match spare_* $to_cell]} {
      incr spares
      continue
    }
    set slack [$path slack]
    # Keep each endpoint's worst, since it can come back once per path group.
    if {[dict exists $worst $to] && [lindex [dict get $worst $to] 0] <= $slack} {
      continue
    }
    set from_clock [clock_name [get_property $path startpoint_clock]]
    set to_clock [clock_name [get_property $path endpoint_clock]]
    set class other
    foreach {name rule} [dict get $rules $design] {
      if {[expr $rule]} {
        set class $name
        break
      }
    }
    dict set worst $to [list $slack $class $from]
  }
}

# Sums by class
foreach class $classes {
  dict set summary $class [list 0 0 "" "" ""]
}
dict for {to record} $worst {
  lassign $record slack class from
  lassign [dict get $summary $class] count negative least start end
  incr count
  if {$slack < 0} {
    incr negative
  }
  if {$least eq "" || $slack < $least} {
    set least $slack
    set start $from
    set end $to
  }
  dict set summary $class [list $count $negative $least $start $end]
}

# Report
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set lines [list \
  "level\t$level" \
  "clock\tclk [ps [$clock period]] ps" \
  "layout\t$::env(HZC_DB)" \
  "constraints\t$::env(HZC_SDC)" \
  "parasitics\t$parasitics" \
  "endpoints\t[dict size $worst]" \
  "spare paths left out\t$spares" \
  "" \
  "class\tendpoints\tnegative\tworst_ps\tstart\tend"]
foreach class $classes {
  lassign [dict get $summary $class] count negative least start end
  if {$count == 0} {
    lappend lines "$class\tno path"
  } else {
    lappend lines "$class\t$count\t$negative\t[ps $least]\t$start\t$end"
  }
}

# Write under a temporary name, so that a failure leaves no partial report.
if {[catch {
  set file [open $out.part w]
  puts $file [join $lines \n]
  close $file
  file rename -force $out.part $out
} error]} {
  file delete -force $out.part
  fail "writing $out: $error"
}
puts [join $lines \n]
