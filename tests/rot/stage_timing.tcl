# Rotation engine timing by stage
#
# Reads the flow's synthesised database, buffers and sizes it without wires, and reports the worst
# setup path into each group of rotation-engine registers at the slow corner.
# Environment: STAGE_TIMING_ODB (database), STAGE_TIMING_REPORT (output file),
# STAGE_TIMING_REPAIR (1 to buffer and size first).

set odb $::env(STAGE_TIMING_ODB)
set report_path $::env(STAGE_TIMING_REPORT)
set repair [expr {[info exists ::env(STAGE_TIMING_REPAIR)] ? $::env(STAGE_TIMING_REPAIR) : 1}]
set period 7.234

# Read the slow corner and the database
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb
puts "stage_timing: [llength [get_cells *]] cells from $odb"

# Core clock only; ports are outside this check
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Buffer and size without wires, as placement would before routing
if {$repair} {
    puts "stage_timing: repair_design and repair_timing"
    set_max_fanout 8 [current_design]
    repair_design
    repair_timing -setup -skip_pin_swap
}

# Group of a rotation-engine register, from its instance name
proc register_group {name} {
    set name [string map {\\ {}} $name]
    if {![regexp {u_rot\.(.*)$} $name -> local]} {
        return ""
    }
    if {[regexp {^cordic_([ab])\.g_stage\[([0-9])\]\.} $local -> unit stage]} {
        return "cordic stage $stage"
    }
    if {[regexp {^cordic_([ab])\.(x|y|field|mode|tag|valid)_input} $local]} {
        return "cordic input"
    }
    if {[regexp {^cordic_([ab])\.gain_[xy]\.(sum_high|carry_high|low_carry)} $local]} {
        return "gain multiply 1"
    }
    if {[regexp {^cordic_([ab])\.gain_[xy]\.rounded} $local]} {
        return "gain multiply 2"
    }
    if {[regexp {^cordic_([ab])\.gain_[xy]\.result} $local]} {
        return "round and saturate"
    }
    if {[regexp {^rd_(addr|bank|valid)} $local]} {
        return "rd_addr"
    }
    if {[regexp {^wr_} $local]} {
        return "wr_data and wr_addr"
    }
    if {[regexp {^reciprocal\.} $local]} {
        return "reciprocal"
    }
    return "control and contexts"
}

# Worst path into each group
set ends [find_timing_paths -path_delay max -to [all_registers -data_pins] -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 3.0]
set worst [dict create]
foreach end $ends {
    set pin [$end pin]
    # Data pins only: the reset tree is buffered later in the flow
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set group [register_group [get_full_name [$pin instance]]]
    if {$group eq ""} {
        continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        set start [get_full_name [[[$end path] start_path] pin]]
        dict set worst $group [list $slack $arrival $start [get_full_name $pin]]
    }
}

# Write the table, worst first
set report [open $report_path w]
puts $report "# Rotation engine setup paths, slow corner, $period ns, 0.22 ns uncertainty, no wires, repair $repair"
puts $report [format "%-22s %9s %10s  %s" group slack_ns arrival_ns "start -> end"]
set rows {}
dict for {group values} $worst {
    lappend rows [list $group {*}$values]
}
foreach row [lsort -real -index 1 $rows] {
    lassign $row group slack arrival start end
    puts $report [format "%-22s %9.3f %10.3f  %s -> %s" $group $slack $arrival $start $end]
}
close $report
puts "stage_timing: report $report_path"

# The worst path in full, for the log
set worst_row [lindex [lsort -real -index 1 $rows] 0]
report_checks -path_delay max -to [get_pins [lindex $worst_row 4]] -format full -fields {fanout} -digits 3
