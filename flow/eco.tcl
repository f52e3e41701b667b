# ECO stage on the routed database: repair on extracted parasitics, then route the changed nets again
#
# R1's sign-off, on extracted parasitics, found what the estimates after the tree hid: hold misses on
# scan-data paths (-0.28 ns at the slow corner), slew on SRAM data pins, and one clock-tree net of fanout 16.
# This stage repairs them on the routed wires and reroutes only what changed.
#
# Round 1 (FLOW_ECO_ROUND 1) repairs 7_route into 7_eco. Round 2 repairs 7_eco into 7_eco2, with the
# electrical repair on placement parasitics: after read_spef, repair_design sees no wire at all
# (EST-0027, wire-load models), which left R2's SRAM data pins over their slew and capacitance limits and
# a buf_1 driving 258 fF at 1.6 ns of slew on a -0.71 ns path.

source [file join [file dirname [info script]] common.tcl]

set eco_round $::env(FLOW_ECO_ROUND)
set eco_input [dict get {1 7_route 2 7_eco} $eco_round]
set eco_output [dict get {1 7_eco 2 7_eco2} $eco_round]
read_stage $flow_build/$eco_input.odb {slow fast} 1
set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    puts [format "eco: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_max_transition 1.0 [current_design]

# Parasitics of the routed database, extracted by extract.tcl in a session of its own (extraction drops
# the router's patches, so this session must not extract before it writes)
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/${eco_input}_$corner.spef
}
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

# Clock-tree nets within the kit's fanout limit of 8
split_clock_fanout 8

# Slew, capacitance and fanout; then setup; then hold at both corners with a margin of 0.05 ns
# Round 2 estimates wires by placement: the routed database's global routes no longer build every net's
# tree (RSZ-0074 with -global_routing)
if {$eco_round == 2} {
    estimate_parasitics -placement
}
repair_design -slew_margin 10 -cap_margin 10
# The extracted wires again for timing; the nets that repair_design made keep their placement estimate
if {$eco_round == 2} {
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_build/${eco_input}_$corner.spef
    }
}
repair_timing -setup -skip_buffering -max_passes $::env(FLOW_REPAIR_PASSES) -max_iterations 500 -verbose
repair_timing -hold -hold_margin 0.05 -max_utilization 80 -verbose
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
puts "eco: [dict size $changed_nets] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt
step_done "incremental global route"

# Detailed route of the changed nets, fill, antenna check
set_thread_count $::env(FLOW_ROUTE_THREADS)
source $flow_root/fastroute.tcl
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
step_done "detailed route"
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $report_dir/${eco_output}_antennas_$round.log]} break
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    step_done "antenna round $round"
}
check_antennas -report_file $report_dir/${eco_output}_antennas.log

write_stage $eco_output
step_done "write"
