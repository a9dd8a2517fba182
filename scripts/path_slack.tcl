# Setup slack of every register-to-register endpoint at the slow corner, on a level's routed
# database with its own extracted wires. The spare cell distance is derived from these figures.

foreach library $::env(HZC_LIBS) {
  read_liberty $library
}
read_db $::env(HZC_DB)
read_sdc $::env(HZC_SDC)
read_spef $::env(HZC_SPEF)
set_propagated_clock [all_clocks]

# Register data pins only: SRAM and partition pins are left out, and so are the scan inputs,
# whose shift paths have most of the cycle to spare
set flops [get_cells -hierarchical -filter "is_sequential == true && ref_name =~ *ASAP7*"]
set starts [get_pins -of_objects $flops -filter "is_clock == true"]
set ends [get_pins -of_objects $flops -filter "lib_pin_name == D"]
set slacks {}
foreach path [find_timing_paths -path_delay max -from $starts -to $ends \
                -group_path_count 1000000 -endpoint_path_count 1] {
  lappend slacks [get_property $path slack]
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
if {$count == 0} {
  puts "SLACK FAILED: no register-to-register path"
  exit 1
}

set out [open $::env(HZC_OUT) w]
puts $out "endpoints $count"
foreach share {0.0 0.1 0.25 0.5 0.75} {
  set index [expr {int($share * ($count - 1))}]
  puts $out "slack_p[expr {int($share * 100)}]_ps [format %.1f [lindex $slacks $index]]"
}
close $out
