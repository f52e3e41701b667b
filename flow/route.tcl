# Detailed-route stage: fill cells, detailed route on Metal2 to Metal5, antenna repair

source [file join [file dirname [info script]] common.tcl]

read_stage $flow_build/6_grt.odb {slow fast} 1
set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    puts [format "route: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}
if {![grt::have_routes]} {
    error "route: 6_grt.odb holds no global routes"
}

# The router runs on FLOW_ROUTE_THREADS threads (default 8); the count is pinned so that runs repeat.
set_thread_count $::env(FLOW_ROUTE_THREADS)

# Fill cells before detailed routing, so that the router sees every row full. No decap cells: the kit's
# decaps break Metal1 rules beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
step_done "fill cells"

# Signal and clock layers Metal2 to Metal5, as the global route had them
source $flow_root/fastroute.tcl
set route_args [list -output_drc $report_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
step_done "detailed route"

# Antenna repair: up to three rounds of diodes and rerouting
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $report_dir/7_route_antennas_$round.log]} break
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    step_done "antenna round $round"
}
check_antennas -report_file $report_dir/7_route_antennas.log

write_stage 7_route
step_done "write"
