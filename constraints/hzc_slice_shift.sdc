# Cull slice, scan shift mode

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

# The banks have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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

# Command from the tap register
set command [get_ports {cmd_op[*] cmd_addr[*] cmd_mask[*] cmd_zmin[*] cmd_zmax[*] cmd_rate[*]}]
set_input_delay {*}$outside -max 410 $command
set_input_delay {*}$outside -min -10 $command

# Result to the gather
set result [get_ports {res_valid res_farther res_nearer}]
set_output_delay {*}$outside -max 685 $result
set_output_delay {*}$outside -min 10 $result

# Synchronized reset and test controls
set_input_delay {*}$outside -max 460 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]
set_input_delay {*}$outside -max 395 [get_ports scan_en]
set_input_delay {*}$outside -min 35 [get_ports scan_en]
set_input_delay {*}$outside -max 360 [get_ports test_mode]
set_input_delay {*}$outside -min 40 [get_ports test_mode]

# Scan chains
set_input_delay {*}$outside -max 360 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 335 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -15 [get_ports {scan_out[*]}]
