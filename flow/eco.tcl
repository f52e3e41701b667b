# ECO stage on the routed database: repair on extracted parasitics, then route the changed nets again
#
# R1's sign-off, on extracted parasitics, found what the estimates after the tree hid: hold misses on
# scan-data paths (-0.28 ns at the slow corner), slew on SRAM data pins, and one clock-tree net of fanout 16.
# This stage repairs them on the routed wires and reroutes only what changed.
# Two rounds: 7_route to 7_eco, then 7_eco to 7_eco2 on the first round's extraction, which times the nets
# that the first round changed and left without wires (R6: the first round read -0.199 ns, its extraction
# -0.63 ns). FLOW_ECO_FROM and FLOW_ECO_TO name the stages.

source [file join [file dirname [info script]] common.tcl]

set eco_from [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "7_route"}]
set eco_to [expr {[info exists ::env(FLOW_ECO_TO)] ? $::env(FLOW_ECO_TO) : "7_eco"}]
read_stage $flow_build/$eco_from.odb {slow fast} 1
set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    puts [format "eco: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}
set_repair_targets liberty

# Parasitics of the routed database, extracted by extract.tcl in a session of its own (extraction drops
# the router's patches, so this session must not extract before it writes). Nets that repair changes keep
# no wires until the final stage extracts again (EST-0027), so the stage reads optimistic on them; placement
# estimates under the SPEF stop repair_design with EST-0104 (inconsistent parasitics state, run R5).
foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/${eco_from}_$corner.spef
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

# Registers reached across a long wire through repeaters, with slack at Q, move beside their D logic
source $flow_root/pull_registers.tcl
pull_registers -0.05 3 1.2
step_done "register pull"

# Second round: useful skew at registers within 0.03 ns of a setup miss, with 1.0 ns to spare at Q and
# 0.15 ns of hold at D; hold repair follows
if {$eco_to eq "7_eco2"} {
    skew_registers 0.03 1.0 0.15
    step_done "useful skew"
}

# The clock tree is left as the tree stage built it: R6's clock-gate delay step here (0.40 ns on the
# despreader's gate) broke hold into that gate's registers and the specification's skew target.

# Slew, capacitance and fanout; then setup; then hold at both corners with a margin of 0.05 ns
repair_design -slew_margin 10 -cap_margin 10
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
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_congestion.rpt
step_done "incremental global route"

# Detailed route of the changed nets, fill, antenna check
set_thread_count $::env(FLOW_ROUTE_THREADS)
source $flow_root/fastroute.tcl
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1]
# With no net changed (a round with nothing to repair) the routes stand as they are
if {[dict size $changed_nets]} {
    detailed_route {*}$route_args
    step_done "detailed route"
}
for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $report_dir/${eco_to}_antennas_$round.log]} break
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    step_done "antenna round $round"
}
check_antennas -report_file $report_dir/${eco_to}_antennas.log

write_stage $eco_to
step_done "write"
