# Clock-tree report

source [file join [file dirname [info script]] common.tcl]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Name the corners as the Liberty files do
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

set step [env_or FLOW_CLOCK_STEP table]
set report_path $::env(FLOW_CLOCK_REPORT)
file mkdir [file dirname $report_path]

# Summarise the tables named in FLOW_CLOCK_TABLES, one row per clock, mode and corner. Rows at the corners
# in FLOW_CLOCK_LIMIT_CORNERS are judged against the limits in ns, by default the specification's clock-tree
# targets at the slow corner. Every table line must be of a known kind: anything else stops the summary.
if {$step eq "summary"} {
    set max_insertion [env_or FLOW_CLOCK_MAX_INSERTION 4.2]
    set max_skew [env_or FLOW_CLOCK_MAX_SKEW 1.0]
    set max_slew [env_or FLOW_CLOCK_MAX_SLEW 0.3]
    set limit_corners [env_or FLOW_CLOCK_LIMIT_CORNERS slow_1p08V_125C]
    set rows {}
    set faults {}
    set databases {}
    foreach path $::env(FLOW_CLOCK_TABLES) {
        if {![file exists $path]} {
            error "clock_report: no table $path"
        }
        set handle [open $path r]
        set lines [split [string trimright [read $handle] "\n"] "\n"]
        close $handle
        set title {}
        set insertion [dict create]
        set tree [dict create]
        foreach line $lines {
            if {[regexp {^# Clock tree: (\S+), mode (\S+), corner (\S+), .+$} $line -> database mode corner]} {
                set title [list $mode $corner]
                dict set databases $database 1
            } elseif {[regexp {^(clk_\S+)\s+all\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> clock count low mean high skew]} {
                dict set insertion $clock [list $count $low $mean $high $skew]
            } elseif {[regexp {^(clk_\S+)(\s+\d+){5}\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> clock - levels slew pin_slew]} {
                dict set tree $clock [list $levels $slew $pin_slew]
            } elseif {[regexp {^(#|clock |earliest |latest |worst_slew |macro |cross_check |clk_\S+\s+(flops|latches|srams)\s)} $line]
                      || [string trim $line] eq ""} {
            } else {
                error "clock_report: unparsed line in $path: $line"
            }
        }
        if {![llength $title] || ![dict size $insertion]} {
            error "clock_report: $path has no title or no insertion rows"
        }
        foreach clock [lsort [dict keys $insertion]] {
            if {![dict exists $tree $clock]} {
                error "clock_report: $path has no tree row for $clock"
            }
            lassign [dict get $insertion $clock] count low mean high skew
            lassign [dict get $tree $clock] levels slew pin_slew
            set over {}
            foreach {figure value limit} [list insertion $high $max_insertion skew $skew $max_skew slew $slew $max_slew] {
                if {$value > $limit} {
                    lappend over $figure
                }
            }
            if {[lindex $title 1] ni $limit_corners} {
                set result reported
            } elseif {[llength $over]} {
                set result "over:[join $over ,]"
                lappend faults "$clock [join $title { }] [join $over { and }]"
            } else {
                set result pass
            }
            lappend rows [list $clock {*}$title $count $low $mean $high $skew $levels $slew $pin_slew $result]
        }
    }
    if {[dict size $databases] != 1} {
        error "clock_report: the tables come from [dict size $databases] databases: [dict keys $databases]"
    }
    set report [open $report_path w]
    puts $report "# Clock-tree summary of [dict keys $databases], written by flow/clock_report.tcl from [llength $::env(FLOW_CLOCK_TABLES)] tables"
    puts $report "# Insertion: clock port to every flop, latch and SRAM clock pin, nominal delays. Skew: latest minus earliest."
    puts $report "# Slew: worst pin of the tree; pin_slew at the sinks alone."
    puts $report [format "limit_insertion_ns %.3f (FLOW_CLOCK_MAX_INSERTION), the latest sink" $max_insertion]
    puts $report [format "limit_skew_ns %.3f (FLOW_CLOCK_MAX_SKEW)" $max_skew]
    puts $report [format "limit_slew_ns %.3f (FLOW_CLOCK_MAX_SLEW)" $max_slew]
    puts $report "limit_corners $limit_corners (FLOW_CLOCK_LIMIT_CORNERS); rows at other corners are reported, not judged"
    puts $report ""
    puts $report [format "%-9s %-6s %-16s %6s %7s %7s %7s %7s %6s %7s %8s %s" clock mode corner sinks \
        min_ns mean_ns max_ns skew_ns levels slew_ns pin_slew result]
    foreach row $rows {
        puts $report [format "%-9s %-6s %-16s %6s %7s %7s %7s %7s %6s %7s %8s %s" {*}$row]
    }
    puts $report ""
    puts $report [expr {[llength $faults] ? "result fail: [join $faults {; }]" : "result pass"}]
    close $report
    puts "clock_report: summary $report_path"
    if {[llength $faults]} {
        error "clock_report: over the limits (insertion $max_insertion ns, skew $max_skew ns, slew $max_slew ns): [join $faults {; }]"
    }
    exit 0
}

# Check the inputs: database, mode, corner, and the corner's SPEF for a routed database
set odb $::env(FLOW_CLOCK_ODB)
set mode $::env(FLOW_CLOCK_MODE)
set corner $::env(FLOW_CLOCK_CORNER)
set spef [env_or FLOW_CLOCK_SPEF ""]
if {![dict exists $corner_names $corner]} {
    error "clock_report: unknown corner $corner"
}
set corner_name [dict get $corner_names $corner]
if {![file exists $odb]} {
    error "clock_report: no database $odb"
}
if {$spef ne "" && ![file exists $spef]} {
    error "clock_report: no SPEF $spef"
}
puts "clock_report: $odb, mode $mode, corner $corner_name"

# Read the corner: the flow's slow and fast Liberty, or the typical one with the SRAMs' typical views
if {$corner eq "typ"} {
    if {[env_or ADDITIONAL_TYP_LIBS ""] eq ""} {
        error "clock_report: no SRAM Liberty for the typical corner (ADDITIONAL_TYP_LIBS)"
    }
    dict set corner_libraries typ [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)]
}
read_corners $corner
read_db $odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Read the mode's constraints, catching names that match nothing.
# Port budgets are not timed here, so the SDC is read as before the tree and the clocks are propagated by hand.
set ::clock_tree_built 0
utl::teeStringBegin
read_sdc $flow_root/stc_$mode.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
if {[llength $unmatched]} {
    error "clock_report: names in stc_$mode.sdc match nothing: [join $unmatched {; }]"
}
set_propagated_clock [all_clocks]

# Remove the OCV derates: the figures are the tree's nominal delays, midway between early and late
unset_timing_derate

# Trace each clock from its port: buffers, inverters and clock gates carry it on; flops, latches and SRAMs
# end it; inverters and buffers with an open output are the tree builder's dummy loads.
# Any other cell on a clock net stops the report.
proc trace_clock {port} {
    set tree [dict create sinks {} pins [list $port] buffers 0 inverters 0 gates 0 dummies 0 antennas 0 levels 0]
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_report: no net on clock port $port"
    }
    set front [list [list [$bterm getNet] 0]]
    set seen {}
    for {set level 0} {[llength $front]} {incr level} {
        if {$level > 64} {
            error "clock_report: the $port tree is deeper than 64 cells"
        }
        set next {}
        foreach entry $front {
            lassign $entry net parity
            if {[dict exists $seen $net]} {
                error "clock_report: clock net [$net getName] is reached twice"
            }
            dict set seen $net 1
            foreach term [$net getITerms] {
                if {[$term getIoType] ne "INPUT"} continue
                set inst [$term getInst]
                set master [$inst getMaster]
                set name "[$inst getName]/[[$term getMTerm] getName]"
                dict lappend tree pins $name
                switch -glob "[$master getName]/[[$term getMTerm] getName]" {
                    sg13g2_buf_*/A - sg13g2_dlygate*/A { set output X; set kind buffers }
                    sg13g2_inv_*/A { set output Y; set kind inverters }
                    sg13g2_lgcp_*/CLK - sg13g2_slgcp_*/CLK { set output GCLK; set kind gates }
                    sg13g2_antennanp/A { dict incr tree antennas; continue }
                    default { set output ""; set kind sink }
                }
                if {$kind eq "sink"} {
                    set pin [get_pins -quiet $name]
                    if {$pin eq "" || ![get_property $pin is_register_clock]} {
                        error "clock_report: $port reaches $name ([$master getName]), which is no clock pin and not traced"
                    }
                    if {[$master isBlock]} {
                        set class srams
                    } elseif {[string match sg13g2_dl* [$master getName]]} {
                        set class latches
                    } else {
                        set class flops
                    }
                    dict lappend tree sinks [list $name $class $parity]
                    dict set tree levels [expr {max([dict get $tree levels], $level)}]
                    continue
                }
                set out_net [[$inst findITerm $output] getNet]
                if {$out_net eq "NULL"} {
                    dict incr tree dummies
                    continue
                }
                dict incr tree $kind
                dict lappend tree pins "[$inst getName]/$output"
                set out_parity [expr {$kind eq "inverters" ? 1 - $parity : $parity}]
                lappend next [list $out_net $out_parity]
            }
        }
        set front $next
    }
    return $tree
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set trees [dict create]
foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        error "clock_report: $clock has [llength $sources] sources, one port expected"
    }
    set tree [trace_clock [get_full_name [lindex $sources 0]]]
    if {![llength [dict get $tree sinks]]} {
        error "clock_report: $clock reaches no flop, latch or SRAM"
    }
    dict set trees $clock $tree
    puts [format "clock_report: %s: %d sinks, %d buffers, %d inverters, %d clock gates, %d dummy loads, %d levels" \
        $clock [llength [dict get $tree sinks]] [dict get $tree buffers] [dict get $tree inverters] \
        [dict get $tree gates] [dict get $tree dummies] [dict get $tree levels]]
}

# Require every register, latch and SRAM clock pin that the timer knows on one of the traced trees
set traced [dict create]
dict for {clock tree} $trees {
    foreach sink [dict get $tree sinks] {
        dict set traced [string map {\\ {}} [lindex $sink 0]] 1
    }
}
set untraced {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $traced [get_full_name $pin]]} {
        lappend untraced [get_full_name $pin]
    }
}
if {[llength $untraced]} {
    error "clock_report: [llength $untraced] register clock pins are on no clock's tree: [lrange $untraced 0 4]"
}

# Read the SPEF for a routed database, with every tree net annotated; estimate from placement otherwise
set clock_root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks [lindex $clocks 0]] sources] 0]]] getNet]
set routed [expr {[$clock_root getWire] ne "NULL"}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics [file tail $spef]"
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation_log [utl::teeStringEnd]
    set unannotated {}
    foreach line [split $annotation_log "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
        if {[regexp {^\s+(\S+)$} $line -> driver]} {
            lappend unannotated $driver
            continue
        }
        error "clock_report: unparsed line of report_parasitic_annotation: $line"
    }
    set tree_pins [dict create]
    dict for {clock tree} $trees {
        foreach pin [dict get $tree pins] {
            dict set tree_pins [string map {\\ {}} $pin] 1
        }
    }
    set missing {}
    foreach driver $unannotated {
        if {[dict exists $tree_pins [string map {\\ {}} $driver]]} {
            lappend missing $driver
        }
    }
    if {[llength $missing]} {
        error "clock_report: [llength $missing] clock-tree nets have no parasitics in $spef: [lrange $missing 0 9]"
    }
} elseif {$routed} {
    error "clock_report: $odb is routed and no SPEF is given (FLOW_CLOCK_SPEF)"
} else {
    set_estimate_rc $corner
    estimate_parasitics -placement
    set parasitics "placement parasitics (the flow's estimates of the corner; typical: the kit's)"
}

# Measure every sink's arrival of the port's rising edge, and the slew at every pin of the tree
set rows {}
set tree_rows {}
set notes {}
dict for {clock tree} $trees {
    set arrivals [dict create]
    set inverted 0
    foreach sink [dict get $tree sinks] {
        lassign $sink name class parity
        set edge [expr {$parity ? "fall" : "rise"}]
        incr inverted $parity
        set arrival [get_property [get_pins $name] arrival_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
            error "clock_report: $clock has no arrival at $name"
        }
        dict lappend arrivals all [list $name $arrival]
        dict lappend arrivals $class [list $name $arrival]
    }
    foreach class {all flops latches srams} {
        if {![dict exists $arrivals $class]} continue
        set sorted [lsort -real -index 1 [dict get $arrivals $class]]
        set values [lmap entry $sorted {lindex $entry 1}]
        set low [lindex $values 0]
        set high [lindex $values end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $class [llength $values] $low $mean $high \
            [expr {$high - $low}]]
        if {$class eq "all"} {
            lappend notes [format "earliest %s %s %.3f ns" $clock [lindex $sorted 0 0] $low]
            lappend notes [format "latest %s %s %.3f ns" $clock [lindex $sorted end 0] $high]
            dict set trees $clock range [list $low $high]
        }
        if {$class eq "srams"} {
            foreach entry $sorted {
                lappend notes [format "macro %s %s %.3f ns" $clock {*}$entry]
            }
        }
    }
    set worst_slew 0.0
    set worst_pin ""
    set worst_sink_slew 0.0
    set sink_names [dict create]
    foreach sink [dict get $tree sinks] {
        dict set sink_names [lindex $sink 0] 1
    }
    foreach name [dict get $tree pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "clock_report: no slew at $name"
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {[dict exists $sink_names $name]} {
            set worst_sink_slew [expr {max($worst_sink_slew, $slew)}]
        }
    }
    lappend tree_rows [format "%-9s %7d %9d %11d %11d %8d %6d %8.3f %8.3f" $clock [dict get $tree buffers] \
        [dict get $tree inverters] [dict get $tree gates] [dict get $tree dummies] [dict get $tree antennas] \
        [dict get $tree levels] $worst_slew $worst_sink_slew]
    lappend notes [format "worst_slew %s %s %.3f ns" $clock $worst_pin $worst_slew]
    dict set trees $clock inverted $inverted
}

# Cross-check the earliest and latest sink against the timer's own clock latency report
foreach clock $clocks {
    if {[dict get $trees $clock inverted]} {
        lappend notes "cross_check $clock not made: [dict get $trees $clock inverted] sinks see the clock inverted"
        continue
    }
    utl::teeStringBegin
    report_clock_latency -clock [get_clocks $clock] -digits 4
    set latency_log [utl::teeStringEnd]
    set section ""
    set reported {}
    foreach line [split $latency_log "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> name] && $name eq $clock} continue
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set section $from$to
        } elseif {[regexp {^\s*(-?[0-9.]+)\s\s+network latency \S+$} $line -> value]} {
            dict set reported $section min $value
        } elseif {[regexp {^\s*(-?[0-9.]+) network latency \S+$} $line -> value]} {
            dict set reported $section max $value
        } elseif {[regexp {^\s*min\s+max$|^\s*-?[0-9.]+\s+-?[0-9.]+ (source )?latency$|^\s*-?[0-9.]+ skew$|^-+$} $line]
                  || [string trim $line] eq ""} {
        } else {
            error "clock_report: unparsed line of report_clock_latency: $line"
        }
    }
    if {![dict exists $reported riserise min] || ![dict exists $reported riserise max]} {
        error "clock_report: report_clock_latency gave no rise-to-rise latency for $clock"
    }
    lassign [dict get $trees $clock range] low high
    set timer_low [dict get $reported riserise min]
    set timer_high [dict get $reported riserise max]
    if {abs($timer_low - $low) > 0.001 || abs($timer_high - $high) > 0.001} {
        error [format "clock_report: %s sinks span %.4f to %.4f ns, report_clock_latency %s to %s ns" \
            $clock $low $high $timer_low $timer_high]
    }
    lappend notes [format "cross_check %s report_clock_latency %.4f to %.4f ns, agrees" $clock $timer_low $timer_high]
}

# Write the table; the summary judges it
set report [open $report_path w]
puts $report "# Clock tree: [file tail $odb], mode $mode, corner $corner_name, $parasitics"
puts $report "# Written by flow/clock_report.tcl. Arrival of the clock port's rising edge in ns, nominal delays"
puts $report "# (the SDC's OCV derates removed). Insertion: port to each flop, latch and SRAM clock pin. Skew: latest"
puts $report "# minus earliest arrival. Slew: worst of rise and fall at every pin of the tree (port, buffers, inverters,"
puts $report "# clock gates, dummy loads, sinks); pin_slew at the sinks alone. The skew of timed pairs is not measured."
puts $report ""
puts $report [format "%-9s %-8s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]
puts $report [join $rows "\n"]
puts $report ""
puts $report [format "%-9s %7s %9s %11s %11s %8s %6s %8s %8s" clock buffers inverters clock_gates dummy_loads antennas \
    levels slew_ns pin_slew]
puts $report [join $tree_rows "\n"]
puts $report ""
puts $report [join $notes "\n"]
close $report
puts "clock_report: table $report_path"
