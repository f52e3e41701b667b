# Failing endpoints by unit

# Unit of a register, macro or port: the top-level instance, or the lane's own unit (lanes[N].u_lane.u_X)
proc timing_unit {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        return port
    }
    set parts [split $name .]
    if {[string match {lanes\[*\]} [lindex $parts 0]]} {
        return [join [lrange $parts 0 [expr {[llength $parts] > 3 ? 2 : 1}]] .]
    }
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    return stc
}

# Worst slack and count of failing late checks (setup, recovery, gating, max delay), by start unit and end unit
proc write_unit_slack {path title} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set worst [dict create]
    set count [dict create]
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        set key [list [timing_unit [[[$end path] start_path] pin]] [timing_unit [$end pin]]]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
        dict incr count $key
    }
    set rows [lsort -real -index 2 [lmap key [dict keys $worst] {list {*}$key [dict get $worst $key] [dict get $count $key]}]]
    set report [open $path w]
    puts $report "# Failing endpoints by unit, $title: [llength $ends] endpoints"
    puts $report [format "%-32s %-32s %14s %9s" start_unit end_unit worst_slack_ns endpoints]
    foreach row $rows {
        puts $report [format "%-32s %-32s %14.3f %9d" {*}$row]
    }
    close $report
}
