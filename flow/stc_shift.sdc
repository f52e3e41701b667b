# stc scan shift mode

set shift_period 40.0

# Clocks
# The tester drives both clocks in phase during shift, so the clocks are timed together and the lock-up latches are checked.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Scan shift: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode: resets bypass their synchronisers and clock gates are forced open.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_inputs]
set_load 0.025 [all_outputs]

# Port budgets: a quarter of the shift period, against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set budget [expr {0.25 * $shift_period}]

# Ports timed by clk_core
set core_inputs [get_ports {chip_data[*] chip_strobe code_data[*] code_valid sym_ready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {code_ready sym_data[*] sym_user[*] sym_valid scan_out[*]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports timed by clk_cfg
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max $budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Reset
# rst_n stays asynchronous in shift: with test mode it reaches every register directly.
# Its paths are held to one core period, with no hold check.
set_max_delay 7.234 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset (see above).
set_false_path -hold -from [get_ports rst_n]
