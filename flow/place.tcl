# Placement stage

source [file join [file dirname [info script]] common.tcl]
read_stage $flow_build/3_scan.odb
set block [ord::get_db_block]

# Global placement with the chains, from the scan stage's positions
global_placement -skip_initial_place -density $::env(FLOW_PLACE_DENSITY)

# Port buffers and electrical repair (slew, capacitance, fanout) at both corners
estimate_parasitics -placement
buffer_ports
repair_design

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
