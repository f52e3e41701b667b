# Extraction of a routed database for an ECO round, as sign-off extracts (see extract_corners):
# FLOW_EXTRACT_FROM names the stage (7_route for the first round, 7_eco for the second)

source [file join [file dirname [info script]] common.tcl]

set extract_from [expr {[info exists ::env(FLOW_EXTRACT_FROM)] ? $::env(FLOW_EXTRACT_FROM) : "7_route"}]
read_stage $flow_build/$extract_from.odb {slow fast} 1
extract_corners $flow_build/$extract_from
report_worst_slack -max
report_worst_slack -min
