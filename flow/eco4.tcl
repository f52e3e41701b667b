# ECO, fourth round on the third round's extraction: repeaters on the clock port nets, then setup repaired to
# a margin that covers the metal fill, then hold; the changed nets routed again
#
# Why: the clock slew target holds at every pin of the tree, the port net included (flow/clock_ports.tcl);
# and the fill, which sign-off's extraction does not read, costs the critical paths up to about 0.02 ns of
# setup at slow when extracted as grounded metal (make fill-timing), so setup is closed with a margin.

source [file join [file dirname [info script]] common.tcl]
source $flow_root/clock_ports.tcl

# Clock ports: a buffer beside the port when a load lies over 200 um from it, 10 um inside the core; then
# repeaters every 600 um (0.11 to 0.16 ns of slew at the loads at slow, placement estimates)
set port_reach_um 200
set port_inset_um 10
set repeater_reach_um 600
# Setup margin at slow in ns: the fill's cost, and the optimism of this round's view on the nets that it
# changes (they have no wires until the final stage extracts), with room
set setup_margin 0.06

read_stage $flow_build/7_eco3.odb {slow fast} 1
set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    puts [format "eco4: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}
set_repair_targets liberty

# Parasitics of the third round's routed database, extracted by extract.tcl in a session of its own
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/7_eco3_$corner.spef
}
# The SDC again on the extracted tree: the port budgets count from the registers' mean clock arrival, which
# read_stage resolved on placement estimates; read after the SPEF, the input paths agree with sign-off.
read_sdc $flow_root/stc_func.sdc
report_worst_slack -max
report_worst_slack -min
step_done "parasitics"

# Every instance's master and place, to find the nets whose pins change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

set added [repeat_clock_ports $port_reach_um $port_inset_um $repeater_reach_um]
puts "eco4: $added clock port buffers"
step_done "clock ports"

# Setup to the margin, sizing and swaps only (new nets have no wires until the final stage extracts);
# then hold at both corners with a margin of 0.05 ns
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffering -max_passes $::env(FLOW_REPAIR_PASSES) \
    -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 0.05 -max_utilization 80 -verbose
report_worst_slack -max
report_worst_slack -min
step_done "repair"

detailed_placement
global_connect

# Wires of every net whose pins changed or moved are removed, so that the router routes them again
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco4: [dict size $changed_nets] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $report_dir/7_eco4_congestion.rpt
step_done "incremental global route"

# Detailed route of the changed nets, fill cells, antenna rounds
set_thread_count $::env(FLOW_ROUTE_THREADS)
source $flow_root/fastroute.tcl
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $report_dir/7_eco4_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
step_done "detailed route"
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $report_dir/7_eco4_antennas_$round.log]} break
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    step_done "antenna round $round"
}
check_antennas -report_file $report_dir/7_eco4_antennas.log

write_stage 7_eco4
step_done "write"
