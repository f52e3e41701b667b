# Clock-tree stage, second part: hold repair in scan shift
#
# In shift both clocks are driven in phase and timed together (flow/stc_shift.sdc), so the paths between
# the clk_cfg and clk_core registers get a hold check that functional mode, where the clocks are
# asynchronous, does not make. The clk_cfg tree is shallow (about 1.2 ns at the slow corner) and the
# clk_core tree deep (about 4.4 ns), so those paths need delay. One session reads only the shift
# constraints: OpenSTA can't replace an input delay that has a reference pin.

source [file join [file dirname [info script]] common.tcl]

read_corners {slow fast}
read_db $flow_build/5_1_cts.odb
source $platform_dir/setRC.tcl
set_estimate_rc {slow fast}
set ::clock_tree_built 1
read_sdc $flow_root/stc_shift.sdc
set block [ord::get_db_block]
set_repair_targets
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_utilization 75 -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_stage 5_cts
write_summary 5_cts
write_picture 5_cts
