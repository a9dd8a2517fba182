# Remap partition, scan shift mode

set_units -time ps -capacitance fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The rate map and edge tables have a typical view only, so their delays carry
# 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Shift holds scan_en high, which selects the scan input of each flop and
# opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# The tester holds test_mode high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Primitive port through the west buffers
# The primitive comes from the chip pins and not from a register, so its budget
# is the 330 ps of the top port plus 70 ps for the top's buffers and channel.
set primitive [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$outside -max 400 $primitive
set_input_delay {*}$outside -min 0 $primitive
set_output_delay {*}$outside -max 525 [get_ports prim_ready]
set_output_delay {*}$outside -min -35 [get_ports prim_ready]

# Window requests to the spine head
set request [get_ports {req_valid req_addr[*] req_mask[*] req_zmin[*] req_zmax[*] req_tag[*] req_zfunc[*] req_last req_untested req_malformed}]
set_output_delay {*}$outside -max 560 $request
set_output_delay {*}$outside -min -35 $request
set head [get_ports {req_hold req_enable}]
set_input_delay {*}$outside -max 380 $head
set_input_delay {*}$outside -min 0 $head

# Sweep steps to the spine head
set sweep [get_ports {req_sweep_valid req_sweep_addr[*] req_sweep_mask[*] req_sweep_rate[*]}]
set_output_delay {*}$outside -max 560 $sweep
set_output_delay {*}$outside -min -35 $sweep
set_input_delay {*}$outside -max 380 [get_ports req_sweep_ack]
set_input_delay {*}$outside -min 0 [get_ports req_sweep_ack]

# Table writes and sweep start from the register block
set configuration [get_ports {cfg_write cfg_sel[*] cfg_addr[*] cfg_data[*] cfg_sweep}]
set_input_delay {*}$outside -max 205 $configuration
set_input_delay {*}$outside -min -10 $configuration
set_output_delay {*}$outside -max 560 [get_ports cfg_busy]
set_output_delay {*}$outside -min -35 [get_ports cfg_busy]

# Synchronized reset and test controls
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 385 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 385 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

# Scan chains
set_input_delay {*}$outside -max 390 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 535 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
