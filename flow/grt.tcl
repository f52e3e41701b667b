# Global-route stage: antenna cells at the SRAM edges, global route, antenna repair, timing on the routes

source [file join [file dirname [info script]] common.tcl]

read_stage $flow_build/5_cts.odb {slow fast} 1
set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    puts [format "grt: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}
set_repair_targets

# Antenna cells at the SRAMs
# The kit's SRAM abstracts give each pin's gate, diffusion and partial metal area, and check_antennas reads
# them; those figures are the only view of the SRAMs' inside. As a margin at the macro edges, each SRAM input
# gets an sg13g2_antennanp beside its driver's net end at the pin, and each gate that an SRAM output drives
# gets one beside it.
set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_count 0
proc add_antenna {net x y} {
    set name "sram_antenna_$::antenna_count"
    incr ::antenna_count
    set inst [odb::dbInst_create $::block $::antenna_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The SRAM pin nets are dont_touch against repair (sram_pins.tcl); the diode joins them all the same
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbITerm_connect [$inst findITerm A] $net
    $net setDoNotTouch $held
}
set done_nets [dict create]
foreach macro [macro_instances] {
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]]} continue
        if {[$term getIoType] eq "INPUT"} {
            lassign [$term getAvgXY] ok x y
            # Just outside the SRAM's pin edge (bottom, or top when the macro is mirrored)
            set box [$macro getBBox]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - [dbu 4.0]}]
            } else {
                set y [expr {[$box yMax] + [dbu 4.0]}]
            }
            add_antenna $net $x $y
        } elseif {[$term getIoType] eq "OUTPUT" && ![dict exists $done_nets [$net getName]]} {
            dict set done_nets [$net getName] 1
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT" || [[$load getInst] isBlock]} continue
                set location [[$load getInst] getLocation]
                add_antenna $net [lindex $location 0] [lindex $location 1]
            }
        }
    }
}
puts "grt: $antenna_count antenna cells at the SRAMs"
global_connect
detailed_placement
check_placement -verbose
step_done "antenna cells"

# Global route on Metal2 to Metal5, with the reserves of fastroute.tcl
source $flow_root/fastroute.tcl
global_route -verbose -congestion_iterations 30 -congestion_report_file $report_dir/6_grt_congestion.rpt
step_done "global route"

# Repair on the global routes, before detailed routing
# The routes' parasitics show the detours and crowded layers that the placement estimate misses (R2: WNS
# -0.33 ns on placement estimates against -0.84 ns on the same global routes, TNS -2.7 against -230 ns).
# Each repair is followed by legalisation and an incremental route of the nets it changed, in the order of
# the stock flow: repair first, then the incremental route around detailed_placement.
proc route_changes {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::report_dir/6_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_sram_pin_report 6_grt_before_repair
step_done "timing on the routes"

repair_design -max_wire_length $::repair_max_wire_length -slew_margin 10 -cap_margin 10
route_changes
step_done "repair_design"

repair_timing -setup -max_passes $::env(FLOW_REPAIR_PASSES) -max_iterations 2000 -verbose
route_changes
step_done "setup repair"

# A second, shorter setup pass on the routes of the nets that the first changed: repair times a changed net
# on its placement estimate until it is routed again (R6: -0.452 ns after repair, -0.96 ns once rerouted)
report_worst_slack -max
repair_timing -setup -max_passes $::env(FLOW_REPAIR_PASSES) -max_iterations 500 -verbose
route_changes
step_done "second setup repair"

# No rebuffer-chain removal here: remove_buffers on a globally routed database crashes in the router's
# net callback (R4: signal 11 in grt::GlobalRouter::removeNet, 24 chained cells)

repair_timing -hold -hold_margin 0.05 -max_utilization 80 -verbose
route_changes
step_done "hold repair"

# Antenna repair on the global routes
# A 30% margin: each antenna round after detailed routing costs about 15 minutes here (R1: 8 nets left
# at a 10% margin, two rounds)
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_grt_congestion_antennas.rpt
step_done "antenna repair"

global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
write_sram_pin_report 6_grt

write_stage 6_grt
write_summary 6_grt
step_done "reports"
