# stc functional mode

set core_period 7.234
set cfg_period 20.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# The flow sets ::flow_test_inputs_free to leave both free, so that one session also repairs the shift paths.
if {![info exists ::flow_test_inputs_free]} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off: resets pass their synchronisers.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Flow only: the shift paths (SCD) stay timed for hold repair, but scan_en and test_mode themselves
    # never change in a timed mode (both are held by case analysis in func and in shift), so their own
    # paths are not timed.
    set_false_path -from [get_ports {scan_en test_mode}]
}

# Drivers and loads, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_inputs]
set_load 0.025 [all_outputs]

# Port budgets, against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Chip samples, south edge
set chip_inputs [get_ports {chip_data[*] chip_strobe}]
set_input_delay {*}$core_outside -max 2.9 $chip_inputs
set_input_delay {*}$core_outside -min 0.0 $chip_inputs

# Code chips, west edge
set code_inputs [get_ports {code_data[*] code_valid}]
set_input_delay {*}$core_outside -max 3.9 $code_inputs
set_input_delay {*}$core_outside -min 0.0 $code_inputs
set_output_delay {*}$core_outside -max 3.9 [get_ports code_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports code_ready]

# Soft symbols, north edge
set sym_outputs [get_ports {sym_data[*] sym_user[*] sym_valid}]
set_input_delay {*}$core_outside -max 3.3 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 3.3 $sym_outputs
set_output_delay {*}$core_outside -min 0.0 $sym_outputs

# Register port, east edge
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan ports, east edge: a quarter of the core period
set scan_budget [expr {0.25 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous: it asserts directly and releases through each domain's synchroniser.
# Its paths are held to one core period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset (see above).
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# clk_cfg and clk_core are asynchronous. Each crossing enters a two-stage synchroniser or is data held stable
# behind one, so each is held to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# No hold check from clk_cfg into clk_core (asynchronous, see above).
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The acknowledge and read data return to clk_cfg under the same rule.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# No hold check from clk_core into clk_cfg (asynchronous, see above).
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
