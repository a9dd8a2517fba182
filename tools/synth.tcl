# Synthesis of one level, driven by the SYNTH_* variables that the Makefile sets
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# Libraries, standard cells first so that they set the units
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# Sources, partitions of the top as black boxes
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)

# Registers stay as written, for the checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)
set_thread_count $env(SYNTH_THREADS)

# Each scan_out bit gets a tie of its own, which scan stitching replaces
set_tie_cells -per_port

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable turns out constant
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The levels may hold at most 35% SLVT cells. At the default price the slice took 44% SLVT at
# 0.833 ns, and at 10% it took 12% with the same worst slack.
set_layout_estimate -figures {leak_price 0.1}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
