# What the metal fill does to timing: the fill extracted as grounded metal, against the final stage's own
# extraction without it (sign-off's extraction reads no fill: the filled database extracts to the same SPEF).
# Grounded fill is the upper bound: floating fill couples through its own capacitance in series.
#
# FLOW_FILL_STEP:
#   extract  filled.odb with every fill shape turned into a shape of VSS; writes filled_grounded{,_slow,_fast}.spef
#   time     one mode and corner (FLOW_FILL_MODE, FLOW_FILL_CORNER) on FLOW_FILL_SPEF; writes FLOW_FILL_RESULT
#   table    the results named in FLOW_FILL_RESULTS, before and after, into FLOW_FILL_REPORT; fails where
#            setup at slow or hold at fast is negative with the fill

source [file join [file dirname [info script]] common.tcl]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set step $::env(FLOW_FILL_STEP)

switch $step {
    extract {
        read_corners slow
        read_db $flow_build/filled.odb
        set block [ord::get_db_block]
        set fills [$block getFills]
        if {![llength $fills]} {
            error "fill_timing: filled.odb holds no fill"
        }
        set ground [$block findNet VSS]
        if {$ground eq "NULL"} {
            error "fill_timing: no VSS net"
        }
        set swire [odb::dbSWire_create $ground ROUTED]
        foreach fill $fills {
            set box [$fill getRect]
            odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            odb::dbFill_destroy $fill
        }
        puts "fill_timing: [llength $fills] fill shapes extracted as VSS"
        # As extract_corners (common.tcl) and sign-off: the kit's rules, its cut resistances, the slow corner's
        # capacitance 1.12 and the fast one's 0.88 times the extracted
        set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set prefix $flow_build/filled_grounded
        write_spef $prefix.spef
        foreach {corner scale} {slow 1.12 fast 0.88} {
            exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
            if {[catch {exec grep -c "^\\*C_UNIT $scale PF" ${prefix}_$corner.spef}]} {
                error "fill_timing: ${prefix}_$corner.spef has no scaled capacitance unit"
            }
        }
        file delete $prefix.spef
        puts "fill_timing: wrote ${prefix}_slow.spef and ${prefix}_fast.spef"
    }

    time {
        # The mode's constraints as sign-off reads them: test inputs held by the mode's case analysis
        set mode $::env(FLOW_FILL_MODE)
        set corner $::env(FLOW_FILL_CORNER)
        set spef $::env(FLOW_FILL_SPEF)
        if {![file exists $spef]} {
            error "fill_timing: no SPEF $spef"
        }
        read_corners $corner
        read_db $flow_build/final.odb
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc $flow_root/stc_$mode.sdc
        read_spef $spef
        utl::teeStringBegin
        report_parasitic_annotation -report_unannotated
        set annotation [utl::teeStringEnd]
        # Drivers without parasitics (the tree builder's dummy loads drive nothing): the table holds both
        # SPEFs to the same count
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            error "fill_timing: no annotation summary for $spef"
        }
        # One line a check: mode, corner, SPEF, check, worst slack and total negative slack in ns, drivers
        # without parasitics
        set result [open $::env(FLOW_FILL_RESULT) w]
        foreach {check kind} {setup max hold min} {
            set worst [expr {[sta::worst_slack_cmd $kind] * 1e9}]
            set total [expr {[sta::total_negative_slack_cmd $kind] * 1e9}]
            puts $result [format "%s %s %s %s %.4f %.4f %d" $mode $corner [file tail $spef] $check $worst $total \
                $unannotated]
        }
        close $result
        puts [exec cat $::env(FLOW_FILL_RESULT)]
        report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
        report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
    }

    table {
        # Results by mode, corner and check: without fill (the final stage's SPEF) and with it (grounded)
        set rows [dict create]
        foreach path $::env(FLOW_FILL_RESULTS) {
            set handle [open $path r]
            foreach line [split [string trim [read $handle]] "\n"] {
                if {[llength $line] != 7} {
                    error "fill_timing: unparsed line in $path: $line"
                }
                lassign $line mode corner spef check worst total unannotated
                set kind [expr {[string match filled_grounded* $spef] ? "fill" : "bare"}]
                dict set rows "$mode $corner $check" $kind [list $worst $total $unannotated]
            }
            close $handle
        }
        set faults {}
        set report [open $::env(FLOW_FILL_REPORT) w]
        puts $report "# Timing with the metal fill, written by flow/fill_timing.tcl"
        puts $report "# bare: final_CORNER.spef, as sign-off extracts (no fill). fill: filled_grounded_CORNER.spef, every fill"
        puts $report "# shape of filled.odb extracted as grounded metal (the upper bound). Slack and TNS in ns; the mode's SDC"
        puts $report "# with its case analysis. Judged: setup at slow and hold at fast, with the fill, not negative."
        puts $report [format "%-6s %-5s %-6s %10s %10s %10s %10s %8s %s" mode corner check bare_wns fill_wns             bare_tns fill_tns delta result]
        foreach key [lsort [dict keys $rows]] {
            lassign $key mode corner check
            foreach kind {bare fill} {
                if {![dict exists $rows $key $kind]} {
                    close $report
                    error "fill_timing: no $kind result for $key"
                }
            }
            lassign [dict get $rows $key bare] bare_wns bare_tns bare_unannotated
            lassign [dict get $rows $key fill] fill_wns fill_tns fill_unannotated
            if {$bare_unannotated != $fill_unannotated} {
                close $report
                error "fill_timing: $key: $bare_unannotated drivers without parasitics bare, $fill_unannotated with fill"
            }
            set judged [expr {($check eq "setup" && $corner eq "slow") || ($check eq "hold" && $corner eq "fast")}]
            if {!$judged} {
                set result reported
            } elseif {$fill_wns < 0} {
                set result fail
                lappend faults "$mode $corner $check [format %.3f $fill_wns] ns"
            } else {
                set result pass
            }
            puts $report [format "%-6s %-5s %-6s %10.3f %10.3f %10.3f %10.3f %8.3f %s" $mode $corner $check \
                $bare_wns $fill_wns $bare_tns $fill_tns [expr {$fill_wns - $bare_wns}] $result]
        }
        if {[dict size $rows] == 0} {
            close $report
            error "fill_timing: no results"
        }

        # Clock trees from the clock report's tables (flow/clock_report.tcl), bare and with the fill
        set clocks [dict create]
        foreach path $::env(FLOW_FILL_CLOCK_TABLES) {
            set kind [expr {[string match fill_clock_* [file tail $path]] ? "fill" : "bare"}]
            set handle [open $path r]
            set title ""
            foreach line [split [read $handle] "\n"] {
                if {[regexp {^# Clock tree: \S+, mode (\S+), corner (\S+), } $line -> mode corner]} {
                    set title "$mode $corner"
                } elseif {[regexp {^(clk_\S+)\s+all\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> clock low mean high skew]} {
                    dict set clocks "$title $clock" $kind insertion $high
                    dict set clocks "$title $clock" $kind skew $skew
                } elseif {[regexp {^(clk_\S+)(\s+\d+){5}\s+\d+\s+(\S+)\s+\S+$} $line -> clock - slew]} {
                    dict set clocks "$title $clock" $kind slew $slew
                }
            }
            close $handle
            if {$title eq ""} {
                close $report
                error "fill_timing: no title in clock table $path"
            }
        }
        puts $report ""
        puts $report "# Clock trees (flow/clock_report.tcl tables): latest insertion, skew and worst tree slew in ns;"
        puts $report "# judged at slow against the specification's 4.2, 1.0 and 0.3 ns with the fill"
        puts $report [format "%-8s %-6s %-16s %9s %9s %8s %8s %8s %8s %s" clock mode corner bare_ins fill_ins \
            bare_skew fill_skew bare_slew fill_slew result]
        foreach key [lsort [dict keys $clocks]] {
            lassign $key mode corner clock
            set figures {}
            foreach figure {insertion skew slew} {
                foreach kind {bare fill} {
                    if {![dict exists $clocks $key $kind $figure]} {
                        close $report
                        error "fill_timing: no $kind $figure for $key"
                    }
                    dict set figures $kind $figure [dict get $clocks $key $kind $figure]
                }
            }
            set over {}
            foreach {figure limit} {insertion 4.2 skew 1.0 slew 0.3} {
                if {[dict get $figures fill $figure] > $limit} {
                    lappend over $figure
                }
            }
            if {$corner ne "slow_1p08V_125C"} {
                set result reported
            } elseif {[llength $over]} {
                set result "over:[join $over ,]"
                lappend faults "$clock $mode $corner [join $over { and }] with the fill"
            } else {
                set result pass
            }
            puts $report [format "%-8s %-6s %-16s %9s %9s %8s %8s %8s %8s %s" $clock $mode $corner \
                [dict get $figures bare insertion] [dict get $figures fill insertion] [dict get $figures bare skew] \
                [dict get $figures fill skew] [dict get $figures bare slew] [dict get $figures fill slew] $result]
        }
        if {[dict size $clocks] == 0} {
            close $report
            error "fill_timing: no clock rows"
        }
        puts $report ""
        puts $report [expr {[llength $faults] ? "result fail: [join $faults {; }]" : "result pass"}]
        close $report
        puts [exec cat $::env(FLOW_FILL_REPORT)]
        if {[llength $faults]} {
            error "fill_timing: negative slack with the fill: [join $faults {; }]"
        }
    }

    default {
        error "fill_timing: unknown step $step"
    }
}
