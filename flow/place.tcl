# Placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] unit_slack.tcl]
read_stage $flow_build/3_scan.odb
set block [ord::get_db_block]

# Global placement with the chains, from the scan stage's positions
global_placement -skip_initial_place -density $::env(FLOW_PLACE_DENSITY)

# Balanced trees for the reset and scan-enable nets, ahead of repair so that repair does not chain buf_1 cells
source [file join [file dirname [info script]] fanout_trees.tcl]
global_connect
detailed_placement

# Port buffers and electrical repair (slew, capacitance, fanout)
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair at the slow corner, by sizing and buffering; the clock is still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes $::env(FLOW_REPAIR_PASSES) -skip_pin_swap

# Supplies of the new buffers
global_connect

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 4_place
write_picture 4_place

# Reports
write_summary 4_place
write_route_estimate 4_place
estimate_parasitics -placement
write_unit_slack $report_dir/4_place_units.txt "stage 4_place, func, slow_1p08V_125C, placement parasitics"
