# Register clone report

source [file join [file dirname [info script]] common.tcl]

set step $::env(FLOW_CLONE_STEP)
set odb $::env(FLOW_CLONE_ODB)
set record_path $::env(FLOW_CLONE_RECORD)
set placed_path $report_dir/clone_4_place.txt
set report_path $report_dir/clone_report.txt
set clone_max_loads 40

# Read the clone step's record of the registers before cloning (reports/4_place_clones_before.txt):
# {register loads q_slack instances}, each instance {name role loads slack}. Every line must parse.
if {![file exists $record_path]} {
    error "clone_report: no record of the clone step at $record_path"
}
set handle [open $record_path r]
set record_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set registers {}
set record_counts {}
foreach line $record_lines {
    if {[regexp {^register (\S+) loads (\d+) repeaters_removed \d+ q_slack (\S+) d_slack \S+$} $line -> name loads slack]} {
        lappend registers [list $name $loads $slack {}]
    } elseif {[regexp {^  (original|copy) (\S+) loads (\d+) slack (\S+) at \S+ \S+$} $line -> role name loads slack]} {
        if {![llength $registers]} {
            error "clone_report: instance ahead of its register in $record_path: $line"
        }
        lset registers end 3 [concat [lindex $registers end 3] [list [list $name $role $loads $slack]]]
    } elseif {[regexp {^(registers|copies) (\d+)$} $line -> key value]} {
        dict set record_counts $key $value
    } elseif {[regexp {^(#|wns_ns |tns_ns |    \S+\s+\S+$)} $line] || $line eq ""} {
    } else {
        error "clone_report: unparsed line in $record_path: $line"
    }
}
set instance_count [tcl::mathop::+ {*}[lmap register $registers {llength [lindex $register 3]}]]
if {![dict exists $record_counts registers] || [dict get $record_counts registers] != [llength $registers]
    || ![dict exists $record_counts copies] || [dict get $record_counts copies] != $instance_count - [llength $registers]} {
    error "clone_report: $record_path lists [llength $registers] registers and $instance_count instances, its counts say $record_counts"
}
puts "clone_report: record of [llength $registers] registers, $instance_count instances"

# Read the database: at placement with the flow's constraints and placement parasitics, as the clone step
# timed it; the final layout with the functional SDC as committed (test inputs held) on the built tree and
# the slow corner's extracted SPEF
if {![file exists $odb]} {
    error "clone_report: no database $odb"
}
if {$step eq "place"} {
    read_stage $odb slow 0
    estimate_parasitics -placement
    set timing "placement parasitics as read_stage sets them, flow constraints (scan_en and test_mode free)"
} elseif {$step eq "final"} {
    set spef $::env(FLOW_CLONE_SPEF)
    if {![file exists $spef]} {
        error "clone_report: no SPEF $spef"
    }
    read_corners slow
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $flow_root/stc_func.sdc
    read_spef $spef
    set timing "[file tail $spef], stc_func.sdc"
} else {
    error "clone_report: unknown step $step"
}
set block [ord::get_db_block]

# Count loads: cell inputs reached through buffers and delay cells that drive no port, antenna diodes aside
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return 0
    }
    return [expr {[llength [[[$inst findITerm X] getNet] getBTerms]] == 0}]
}

proc register_loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match sg13g2_antennanp [[$inst getMaster] getName]]} continue
        if {[is_repeater $inst]} {
            incr count [register_loads [[$inst findITerm X] getNet]]
        } else {
            incr count
        }
    }
    return $count
}

proc slack_text {pin} {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
        return "unconstrained"
    }
    return [format %.3f $slack]
}

# Measure every original and copy of the record: loads and the worst setup slack through Q
set measured [dict create]
set missing {}
foreach register $registers {
    foreach instance [lindex $register 3] {
        set name [lindex $instance 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        dict set measured $name [list [register_loads [[$inst findITerm Q] getNet]] [slack_text $name/Q]]
    }
}
if {[llength $missing]} {
    error "clone_report: [llength $missing] instances of the record are not in $odb: [lrange $missing 0 4]"
}

# Find every register of the rotation engines and MACs still over the limit, and copies that the record lacks
set over {}
set unlisted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[regexp {_clone\d+$} $name] && ![dict exists $measured $name]} {
        lappend unlisted $name
    }
    if {![string match {lanes*.u_lane.u_rot.*} $name] && ![string match {lanes*.u_lane.u_cmac.*} $name]} continue
    set loads [register_loads [[$inst findITerm Q] getNet]]
    if {$loads > $clone_max_loads} {
        lappend over "$name $loads"
    }
}
if {[llength $unlisted]} {
    error "clone_report: [llength $unlisted] copies in $odb are not in the record: [lrange $unlisted 0 4]"
}
set worst [worst_slack -max]
puts [format "clone_report: %s: %d instances measured, %d unit registers over %d loads, WNS %.3f ns" \
    [file tail $odb] [dict size $measured] [llength $over] $clone_max_loads $worst]

# Write the placement's measurements for the final step
if {$step eq "place"} {
    set report [open $placed_path w]
    puts $report "# Register clones at [file tail $odb]: loads and setup slack at Q in ns, slow corner, func, $timing"
    puts $report "# Written by flow/clone_report.tcl for the clone table."
    puts $report [format "wns_ns %.3f" $worst]
    puts $report "over_limit [llength $over]"
    foreach entry $over {
        puts $report "  over $entry"
    }
    dict for {name figures} $measured {
        puts $report "instance $name loads [lindex $figures 0] slack [lindex $figures 1]"
    }
    close $report
    puts "clone_report: measurements $placed_path"
    exit 0
}

# Read the placement's measurements back: every line must parse and every instance be there
if {![file exists $placed_path]} {
    error "clone_report: no placement measurements at $placed_path"
}
set handle [open $placed_path r]
set placed [dict create]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    if {[regexp {^instance (\S+) loads (\d+) slack (\S+)$} $line -> name loads slack]} {
        dict set placed $name [list $loads $slack]
    } elseif {[regexp {^wns_ns (\S+)$} $line -> placed_wns] || [regexp {^over_limit (\d+)$} $line -> placed_over]} {
    } elseif {[regexp {^(#|  over \S+ \d+$)} $line]} {
    } else {
        close $handle
        error "clone_report: unparsed line in $placed_path: $line"
    }
}
close $handle
if {[dict size $placed] != $instance_count || ![info exists placed_wns] || ![info exists placed_over]} {
    error "clone_report: $placed_path has [dict size $placed] instances of $instance_count, or no totals"
}

# Write the table: one row per original and copy, before cloning, at placement, on the final layout
set report [open $report_path w]
puts $report "# Register clones: every register that the clone step found over $clone_max_loads loads and each of its copies,"
puts $report "# with loads and setup slack at Q, slow corner, func"
puts $report "# Written by flow/clone_report.tcl (make clone-report) from [file tail $record_path], 4_place.odb and [file tail $odb]."
puts $report "# before: the clone step's record, after global placement and before cloning; an original's loads and"
puts $report "# slack are the whole register's, a copy's those of the loads that it took over."
puts $report "# place: 4_place.odb, placement parasitics as the flow's read_stage sets them, scan_en and test_mode free."
puts $report "# final: [file tail $odb] with $timing (scan_en and test_mode 0), clocks propagated."
puts $report "# Loads: cell inputs reached through buffers and delay cells, antenna diodes aside. Slack in ns."
puts $report [format "registers %d, copies %d; rotation and MAC registers over %d loads: %d at placement, %d on the final layout" [llength $registers] \
    [expr {$instance_count - [llength $registers]}] $clone_max_loads $placed_over [llength $over]]
puts $report [format "wns_ns %.3f at placement, %.3f on the final layout" $placed_wns $worst]
puts $report ""
puts $report [format "%-62s %-8s %6s %6s %6s %8s %8s %8s" instance role loads loads loads slack slack slack]
puts $report [format "%-62s %-8s %6s %6s %6s %8s %8s %8s" "" "" before place final before place final]
foreach register $registers {
    lassign $register register_name whole_loads whole_slack instances
    foreach instance $instances {
        lassign $instance name role loads slack
        if {$role eq "original"} {
            set loads $whole_loads
            set slack $whole_slack
        }
        lassign [dict get $placed $name] placed_loads placed_slack
        lassign [dict get $measured $name] final_loads final_slack
        puts $report [format "%-62s %-8s %6d %6d %6d %8s %8s %8s" [string map {\\ {}} $name] $role $loads \
            $placed_loads $final_loads $slack $placed_slack $final_slack]
    }
}
foreach entry $over {
    puts $report "over $entry"
}
close $report
puts "clone_report: table $report_path"
