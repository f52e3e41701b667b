# Extraction of the routed database for the ECO stage, as sign-off extracts (see extract_corners)

source [file join [file dirname [info script]] common.tcl]

read_stage $flow_build/7_route.odb {slow fast} 1
extract_corners $flow_build/7_route
report_worst_slack -max
report_worst_slack -min
