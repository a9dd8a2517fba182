# Placed top for development runs of flat timing, with parasitics estimated from placement

foreach lef $::env(HZC_LEFS) {
  read_lef $lef
}
read_def $::env(HZC_DEF)
foreach library $::env(HZC_LIBS) {
  read_liberty $library
}

# Cells with no timing view (taps) stay out of the netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical && ![llength [get_lib_cells -quiet */$master]]} {
    lappend physical $master
  }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $::env(HZC_NETLIST)

# Generator line
set file [open $::env(HZC_NETLIST)]
set text [read $file]
close $file
set file [open $::env(HZC_NETLIST) w]
puts -nonewline $file "// Placed top from $::env(HZC_DEF), by scripts/flat_timing_placed.tcl\n$text"
close $file

source $::env(HZC_RC)
estimate_parasitics -placement -spef_file $::env(HZC_SPEF)
