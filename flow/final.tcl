# Final stage: supplies connected, parasitics extracted, timing at both corners, the final database,
# DEF and netlist; the GDS is streamed from the DEF by flow/stream.sh

source [file join [file dirname [info script]] common.tcl]

read_stage $flow_build/7_eco4.odb {slow fast} 1
set block [ord::get_db_block]
global_connect

# Every net routed, no open supply
if {![design_is_routed]} {
    error "final: the design has unrouted nets"
}
check_power_grid -net VDD
check_power_grid -net VSS

# A legal Verilog netlist: no instance shares its name with a net
set clashes 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        incr clashes
    }
}
if {$clashes} {
    error "final: $clashes instances share their names with nets; the netlist would not be legal Verilog"
}

# Database, DEF and netlist before extraction, which drops the router's patches
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog $flow_build/final.v
puts "final: written $flow_build/final.odb"

# Parasitics from the routed wires, as sign-off extracts them
extract_corners $flow_build/final

# Timing over both corners, functional mode as the flow times it (test inputs free); sign-off times each
# corner and mode on its own
set path $report_dir/8_final_timing.txt
set report [open $path w]
puts $report "# Timing: final, extracted parasitics, worst of slow and fast, flow constraints (scan_en and test_mode free)"
close $report
report_worst_slack -max >> $path
report_worst_slack -min >> $path
report_tns >> $path
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $path
report_checks -path_delay min -group_path_count 3 -digits 3 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_clock_skew >> $path

write_summary 8_final
write_picture 8_final
# A small picture for the README: 6 um a pixel
write_picture 8_final_small 0 6
