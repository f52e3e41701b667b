# Clock-tree stage, first part: trees for clk_core and clk_cfg, the SDC again on the built tree,
# setup and hold repair in functional mode

source [file join [file dirname [info script]] common.tcl]

# Both corners: setup binds at slow_1p08V_125C, hold at fast_1p32V_m40C
read_stage $flow_build/4_place.odb {slow fast}
set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    puts [format "cts: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

set_repair_targets
estimate_parasitics -placement

# Trees within the kit's fanout limit of 8: leaf clusters of 8 sinks at most within 100 um, repeaters every
# 250 um, sg13g2_buf_4 and up. Trials on R2's placement (slow corner, placement estimates, runs/R4.rst):
# repeaters every 100 um and clusters within 60 um (R2's tree) gave register clock arrivals of 3.92 to
# 4.88 ns; every 250 um with clusters within 100 um, 3.18 to 4.10 ns. Non-default rules are left off: with
# them, repair after the tree stops with ODB-0445.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 250 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets -apply_ndr none
step_done "clock_tree_synthesis"

# Gated branches that the builder left at one buffer over 8 sinks (R6: 16 and 32 sinks under the despreader's
# and the chip buffer's gates), split within the kit's fanout limit of 8
split_clock_fanout 8
step_done "clock fanout split"

estimate_parasitics -placement
detailed_placement
write_db $flow_build/5_1_tree.odb
step_done "legalisation of the tree"

# The SDC again on the built tree: the port budgets now count from the registers' mean arrival
# (at_mean_arrival adds a reference pin at each corner), and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $flow_root/stc_func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
step_done "constraints on the tree"

# Setup at the slow corner, then hold at both with a margin of 0.05 ns; the tree is not touched
repair_timing -setup -max_passes $::env(FLOW_REPAIR_PASSES) -max_iterations 3000 -verbose
step_done "setup repair"

# Chains of rebuffer cells out, then sizing and swaps alone on what they leave
remove_rebuffer_chains
global_connect
estimate_parasitics -placement
repair_timing -setup -skip_buffering -max_passes $::env(FLOW_REPAIR_PASSES) -max_iterations 1000 -verbose
step_done "setup repair without buffering"
repair_timing -hold -hold_margin 0.05 -max_utilization 75 -verbose
step_done "hold repair"

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
step_done "detailed placement"

write_stage 5_1_cts
step_done "write"
