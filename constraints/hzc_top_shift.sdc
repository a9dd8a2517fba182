# Grebe-HZC top level, scan shift mode

set_units -time ps -capacitance fF

# Shift clocks
# The tester drives clk and pclk from one shift clock, in phase, so chains that
# pass between the two domains are timed like any other path.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' banks and tables are seen here only when the top is timed
# flat. They have a typical view only, so their delays carry 10% each way.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Shift holds scan_en high, which selects the scan input of each flop and
# opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# Shift holds test_mode high, which keeps both synchronized resets released.
set_case_analysis 1 [get_ports test_mode]

# With scan_en high every flop takes its scan input, so the functional paths from pclk registers
# into clk registers carry nothing in shift. Their D pins drop the hold check, which the clk tree,
# some 200 ps later than pclk's, would otherwise fail. The scan path between the domains enters
# through a scan input and keeps its check.
set_false_path -hold -from [get_clocks pclk] -through [get_pins -hierarchical */D] -to [get_clocks clk]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Primitive port, west
set primitive [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$outside -max 330 $primitive
set_input_delay {*}$outside -min 0 $primitive
set_output_delay {*}$outside -max 250 [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# Verdict port, east
set verdict [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -max 400 $verdict
set_output_delay {*}$outside -min 0 $verdict
set_input_delay {*}$outside -max 400 [get_ports verdict_ready]
set_input_delay {*}$outside -min 0 [get_ports verdict_ready]

# Update port, south
set update [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$outside -max 360 $update
set_input_delay {*}$outside -min 0 $update
set_output_delay {*}$outside -max 360 [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

# Scan and test, south
# The source outside takes 150 ps. The top's part at a partition pin (these 150 ps and the top's
# own buffering) must stay within that partition's input budget, which is 395 ps for the slice's
# scan_en, 360 ps for its test_mode and scan_in, 385 ps for the remap's scan_en and test_mode and
# 390 ps for its scan_in. That leaves the top 210 to 245 ps of its own. Flat timing of release 2.0
# gave 358.3 ps for scan_en at u_slice3.
set test [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 150 $test
set_input_delay {*}$outside -min 0 $test
set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# APB, north
set apb_outside [at_mean_arrival pclk]
set apb_request [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 4500 $apb_request
set_input_delay {*}$apb_outside -min 0 $apb_request
set apb_response [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4500 $apb_response
set_output_delay {*}$apb_outside -min 0 $apb_response

# Raw resets
# rst_n is asynchronous and reaches only the set and clear pins of its
# synchronizer. The bound keeps it within one core cycle of those pins.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n asserts asynchronously and its release is taken again by the
# synchronizer, so a hold or removal check on it means nothing.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous in the same way. The bound keeps it within one APB
# cycle of its synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn asserts asynchronously and its release is taken again by its
# synchronizer, so a hold or removal check on it means nothing.
set_false_path -hold -from [get_ports presetn]
