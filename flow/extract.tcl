# Extraction of the routed database for the ECO stage, as sign-off extracts (see extract_corners)

source [file join [file dirname [info script]] common.tcl]

# FLOW_EXTRACT_STAGE: 7_route before ECO round 1, 7_eco before round 2
set stage $::env(FLOW_EXTRACT_STAGE)
read_stage $flow_build/$stage.odb {slow fast} 1
extract_corners $flow_build/$stage
report_worst_slack -max
report_worst_slack -min
