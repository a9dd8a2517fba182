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
