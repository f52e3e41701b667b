# Rotation engine timing by stage

# Read the database, the report path and the arrival target (ns) from the environment
set odb $::env(STAGE_TIMING_ODB)
set report_path $::env(STAGE_TIMING_REPORT)
set target [expr {[info exists ::env(STAGE_TIMING_TARGET)] ? $::env(STAGE_TIMING_TARGET) : 5.5}]
set period 7.234
set uncertainty 0.22

# Read the slow corner and the database
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb
puts "stage_timing: [llength [get_cells *]] cells from $odb"

# Core clock only; ports are outside this check. The engine alone has its clock on clk.
set top [current_design]
set clock_port [expr {$top eq "rot" ? "clk" : "clk_core"}]
create_clock -name clk_core -period $period [get_ports $clock_port]
set_clock_uncertainty -setup $uncertainty [get_clocks clk_core]
foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
        set_case_analysis 0 [get_ports $port]
    }
}

# Group of a rotation-engine register, from its instance name
proc register_group {name} {
    set name [string map {\\ {}} $name]
    if {![regexp {u_rot\.(.*)$} $name -> local]} {
        if {$::top ne "rot"} {
            return ""
        }
        set local $name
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
    if {[regexp {^operand_[ab]_} $local]} {
        return "operand select"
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

# Worst path into each group, as rows {group slack arrival start end}, worst first
proc worst_by_group {} {
    set ends [find_timing_paths -path_delay max -to [all_registers -data_pins] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 7.0]
    set worst [dict create]
    foreach end $ends {
        set pin [$end pin]
        # Data pins only: the reset tree is built later in the flow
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
    set rows {}
    dict for {group values} $worst {
        lappend rows [list $group {*}$values]
    }
    return [lsort -real -index 1 $rows]
}

# Append one table to the report
proc write_table {report title rows} {
    puts $report "# $title"
    puts $report [format "%-22s %9s %10s  %s" group slack_ns arrival_ns "start -> end"]
    foreach row $rows {
        lassign $row group slack arrival start end
        puts $report [format "%-22s %9.3f %10.3f  %s -> %s" $group $slack $arrival $start $end]
    }
    puts $report ""
}

set report [open $report_path w]
puts $report "# Rotation engine setup paths, slow corner, $period ns, $uncertainty ns uncertainty, no wires"
puts $report ""

# Remove the mapper's buffers and build gain-based trees, as the flow's floorplan stage does
puts "stage_timing: remove_buffers and repair_design"
remove_buffers
# Layer RC only for the buffer rules; the cells are unplaced, so every wire is zero length
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_max_fanout 8 [current_design]
repair_design -pre_placement
set buffered [worst_by_group]
write_table $report "Buffered, cells as mapped" $buffered

# Size towards the target arrival: the margin is the time left for wires
set margin [expr {$period - $uncertainty - $target}]
puts "stage_timing: repair_timing with a $margin ns setup margin"
repair_timing -setup -setup_margin $margin -max_passes 6 -skip_pin_swap
set sized [worst_by_group]
write_table $report "Sized towards $target ns of arrival (setup margin $margin ns)" $sized
close $report
puts "stage_timing: report $report_path"

# The worst sized path in full, for the log
report_checks -path_delay max -to [get_pins [lindex $sized 0 4]] -format full -fields {fanout} -digits 3

# Fail if a datapath group as mapped arrives after the target; control logic is only reported
set over 0
foreach row $buffered {
    lassign $row group slack arrival start end
    if {[regexp {^(cordic|operand select|rd_addr|gain|round)} $group] && $arrival > $target} {
        puts [format "stage_timing: FAIL %s arrives at %.3f ns, over %.1f ns" $group $arrival $target]
        incr over
    }
}
if {$over > 0} {
    exit 1
}
puts "stage_timing: PASS every datapath group arrives within $target ns"
