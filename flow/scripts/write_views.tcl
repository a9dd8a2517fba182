# Timing view of a routed partition at one corner, and its LEF with the slow corner

foreach lib $::env(HZC_LIBS) {
  read_liberty $lib
}
read_db $::env(HZC_DB)

# The SDC has no driving cells, which the model would count into every arc from the clock port
set ::clock_tree_built 1
read_sdc $::env(HZC_VIEW_SDC)
read_spef $::env(HZC_SPEF)
set_propagated_clock [all_clocks]

# The top adds the clock's own source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(HZC_CORNER)
set name $::env(HZC_DESIGN)
write_timing_model -library_name ${name}_$corner $::env(HZC_VIEWS)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HZC_VIEWS)/$name.lef
}
report_checks -path_delay min_max -format end > $::env(HZC_VIEWS)/${name}_$corner.rpt

# Mean clock arrival at the registers, which the port budgets count from
set late {}
set early {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
if {[llength $late] == 0} {
  utl::error FLW 790 "no registers on clk"
}
set clock_file [open $::env(HZC_VIEWS)/${name}_${corner}_clock.txt w]
puts $clock_file [format "registers %d" [llength $late]]
puts $clock_file [format "late_mean %.2f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts $clock_file [format "early_mean %.2f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
close $clock_file
