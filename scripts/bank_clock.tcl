# Bank clock branches and the register tree of hzc_slice at one corner, from its routed netlist and SPEF

proc fail {text} {
  puts "BANK CLOCK FAILED: $text"
  exit 1
}

foreach name {HZC_CORNER HZC_LIBS HZC_NETLIST HZC_SPEF HZC_SDC HZC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
sta::suppress_msg 1212
foreach library $::env(HZC_LIBS) {
  read_liberty $library
}
read_verilog $::env(HZC_NETLIST)
link_design hzc_slice
read_spef $::env(HZC_SPEF)
read_sdc $::env(HZC_SDC)
set_propagated_clock [all_clocks]

proc midpoint {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Registers at the midpoint of their early and late arrival; banks apart
set registers {}
set banks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend banks $pin
  } else {
    lappend registers [midpoint $pin]
  }
}
if {[llength $registers] == 0} {
  fail "no register clock pins"
}
if {[llength $banks] != 4} {
  fail "found [llength $banks] bank clock pins, not 4"
}
set register_mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]

set report [open $::env(HZC_OUT) w]
puts $report "generator scripts/bank_clock.tcl (make bank-clock), from $::env(HZC_NETLIST) and $::env(HZC_SPEF)"
puts $report "corner $::env(HZC_CORNER)"
puts $report "registers [llength $registers]"
puts $report [format "register_mean_ps %.1f" $register_mean]
puts $report [format "register_range_ps %.1f %.1f" [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]

# Each bank's clock pin, and the gate on its branch where there is one
set gates {}
foreach pin [get_pins -quiet -hierarchical *u_bank_gate*/CLK] {
  dict set gates [regsub {.*gen_bank_clock\\?\[(\d)\\?\].*} [get_full_name $pin] {\1}] $pin
}
set bank_sum 0.0
foreach pin $banks {
  set name [get_full_name $pin]
  if {![regexp {u_bank(\d)} $name -> index]} {
    fail "bank pin $name has no bank number"
  }
  set arrival [midpoint $pin]
  set line [format "bank %d arrival_ps %.1f slew_ps %.1f lead_ps %.1f" $index $arrival \
    [get_property $pin slew_max] [expr {$register_mean - $arrival}]]
  if {[dict exists $gates $index]} {
    set gate [midpoint [dict get $gates $index]]
    append line [format " gate_clock_ps %.1f branch_ps %.1f" $gate [expr {$arrival - $gate}]]
  }
  puts $report $line
  set bank_sum [expr {$bank_sum + $arrival}]
}
puts $report [format "bank_mean_ps %.1f" [expr {$bank_sum / 4.0}]]
puts $report [format "lead_ps %.1f" [expr {$register_mean - $bank_sum / 4.0}]]
# Worst slack of each path class inside the slice, setup and hold at this corner. Ports are left
# to sign-off, since their budgets count from the registers' mean arrival.
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
set bank_outputs [get_pins -hierarchical *u_ram/rd_out*]
set bank_inputs {}
foreach pin [get_pins -hierarchical *u_ram/*] {
  if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
    lappend bank_inputs $pin
  }
}
set enables [get_pins -hierarchical */ENA]
set flop_clocks {}
set flop_data {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend flop_clocks $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend flop_data $pin
  }
}
set classes [list \
  "bank read to registers" [list -from $bank_outputs -to $flop_data] \
  "registers to bank inputs" [list -from $flop_clocks -to $bank_inputs] \
  "clock gate enables" [list -from $flop_clocks -to $enables] \
  "registers to registers" [list -from $flop_clocks -to $flop_data]]
foreach {name arguments} $classes {
  puts $report [format "class %s setup_ps %s hold_ps %s" [string map {" " _} $name] [worst max {*}$arguments] [worst min {*}$arguments]]
}
close $report
puts [exec cat $::env(HZC_OUT)]
