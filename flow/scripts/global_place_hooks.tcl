# After global placement: scan chains by location, then the spare groups, which stay off the chains
source $::env(HZC_SCRIPTS)/scan_stitch.tcl
source $::env(HZC_SCRIPTS)/spare_cells.tcl
