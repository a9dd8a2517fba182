# After global placement: scan chains by location, the top's branches to partition pins, then the
# spare groups, which stay off the chains
source $::env(HZC_SCRIPTS)/scan_stitch.tcl
if {[info exists ::env(HZC_BRANCH_PINS)]} {
  source $::env(HZC_SCRIPTS)/partition_branches.tcl
}
source $::env(HZC_SCRIPTS)/spare_cells.tcl
