# Parasitic correlation: the flow's wire estimates against extraction, slow corner
#
# Two sessions, one database each, named by CORRELATION_STAGE:
#   grt    6_grt.odb: estimate_parasitics -placement and -global_routing; writes the per-net
#          figures to REPORTS/correlation_grt.tsv
#   route  7_route.odb: the slow SPEF of extract_corners, then estimate_parasitics -placement,
#          then the placement estimate with the wire capacitance scaled by the measured ratios; prints the
#          ratio table by net class and the slack of each, and writes REPORTS/correlation.txt
# CORRELATION_RUN names the folder that holds the stage databases and the SPEF.

source [file join [file dirname [info script]] common.tcl]

set run_dir $::env(CORRELATION_RUN)
set stage $::env(CORRELATION_STAGE)
set classes {short medium long clock sram}

# Read the flow's own wire RC from the platform's setRC.tcl (user units: kohm/um, pF/um)
proc platform_wire_rc {} {
    set rc [dict create]
    set file [open $::platform_dir/setRC.tcl]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
            dict set rc $kind [list $r $c]
        } elseif {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
            dict set rc layer $layer [list $r $c]
        }
    }
    close $file
    return $rc
}

# Classify each routed net: clock-tree nets, SRAM pin nets, then by half-perimeter
# (short < 50 um, long > 500 um). Supply nets and nets of one pin are left out.
proc classify_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND}} continue
        if {[$db_net getITermCount] + [$db_net getBTermCount] < 2} continue
        set box [$db_net getTermBBox]
        set hpwl [expr {[um [$box dx]] + [um [$box dy]]}]
        set class [expr {$hpwl < 50 ? "short" : $hpwl > 500 ? "long" : "medium"}]
        if {[$db_net getSigType] eq "CLOCK"} {
            set class clock
        } else {
            foreach term [$db_net getITerms] {
                if {[[[$term getInst] getMaster] isBlock]} {
                    set class sram
                    break
                }
            }
        }
        dict set nets [get_full_name $net] [list $net $class $hpwl]
    }
    return $nets
}

# Total resistance (ohm) of each net in a SPEF: the sum of its resistors, names unescaped
proc spef_resistance {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set names [dict create]
    set scale 1.0
    set resist [dict create]
    set net ""
    set in_res 0
    foreach line $lines {
        set first [string index $line 0]
        if {$first eq "*"} {
            set in_res 0
            if {[string match {\*D_NET *} $line]} {
                set net [lindex [split $line] 1]
                if {[dict exists $names $net]} { set net [dict get $names $net] }
                set net [string map {\\ {}} $net]
                dict set resist $net 0.0
            } elseif {$line eq "*RES"} {
                set in_res 1
            } elseif {[regexp {^\*R_UNIT (\S+) (\S+)} $line -> value unit]} {
                set scale [expr {$value * ($unit eq "KOHM" ? 1000.0 : 1.0)}]
            } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
                dict set names $index $name
            }
        } elseif {$in_res && $first ne ""} {
            dict set resist $net [expr {[dict get $resist $net] + [lindex $line 3] * $scale}]
        }
    }
    return $resist
}

# Wire capacitance (fF), resistance (ohm, from the SPEF that holds the same parasitics) and
# the worst driver-to-load Elmore delay (ps; nets of 50 um and more) of each net
proc net_parasitics {nets spef} {
    set scene [sta::cmd_scene]
    set resist [spef_resistance $spef]
    set values [dict create]
    dict for {name record} $nets {
        lassign $record net class
        set c [expr {[$net wire_capacitance $scene max] * 1e15}]
        set r [expr {[dict exists $resist $name] ? [dict get $resist $name] : -1.0}]
        set elmore -1.0
        if {$class ne "short"} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $drivers] == 1} {
                foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    foreach transition {rise fall} {
                        set delay [sta::find_elmore $drivers $load $transition max]
                        if {$delay ne "" && $delay * 1e12 > $elmore} { set elmore [expr {$delay * 1e12}] }
                    }
                }
            }
        }
        dict set values $name [list $c $r $elmore]
    }
    puts "correlation: [dict size $values] nets read, resistance from $spef"
    return $values
}

# Worst setup slack (ns) and the 50 worst endpoints as {pin slack}
proc worst_endpoints {count} {
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_property $path endpoint] [get_property $path slack]]
    }
    return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}

proc endpoint_slacks {endpoints} {
    return [lmap item $endpoints {get_property [lindex $item 0] slack_max}]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathfunc::sum {*}$values] / double([llength $values])}]
}

proc median {values} {
    set count [llength $values]
    if {!$count} { return 0.0 }
    set sorted [lsort -real $values]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

namespace eval tcl::mathfunc {
    proc sum {args} {
        set total 0.0
        foreach value $args { set total [expr {$total + $value}] }
        return $total
    }
}

# Ratio rows (extracted/estimated) for one estimate: class, nets, C median/mean/total, R median/mean/total.
# A net enters the C ratio with an estimate above 0.01 fF and the R ratio above 0.1 ohm.
proc ratio_rows {nets extracted estimated} {
    set rows {}
    foreach class [concat $::classes all] {
        set c_ratios {}
        set r_ratios {}
        set e_ratios {}
        set c_sums {0.0 0.0}
        set r_sums {0.0 0.0}
        set count 0
        dict for {name record} $nets {
            if {$class ne "all" && [lindex $record 1] ne $class} continue
            if {![dict exists $estimated $name] || ![dict exists $extracted $name]} continue
            lassign [dict get $extracted $name] c_ext r_ext e_ext
            lassign [dict get $estimated $name] c_est r_est e_est
            if {$e_est > 0.01 && $e_ext >= 0} {
                lappend e_ratios [expr {$e_ext / $e_est}]
            }
            incr count
            if {$c_est > 0.01} {
                lappend c_ratios [expr {$c_ext / $c_est}]
                set c_sums [list [expr {[lindex $c_sums 0] + $c_ext}] [expr {[lindex $c_sums 1] + $c_est}]]
            }
            if {$r_est > 0.1} {
                lappend r_ratios [expr {$r_ext / $r_est}]
                set r_sums [list [expr {[lindex $r_sums 0] + $r_ext}] [expr {[lindex $r_sums 1] + $r_est}]]
            }
        }
        set c_total [expr {[lindex $c_sums 1] > 0 ? [lindex $c_sums 0] / [lindex $c_sums 1] : 0.0}]
        set r_total [expr {[lindex $r_sums 1] > 0 ? [lindex $r_sums 0] / [lindex $r_sums 1] : 0.0}]
        lappend rows [list $class $count [median $c_ratios] [mean $c_ratios] $c_total \
            [median $r_ratios] [mean $r_ratios] $r_total [lindex $c_sums 0] [lindex $c_sums 1] [median $e_ratios] [llength $e_ratios]]
    }
    return $rows
}

proc print_rows {out title rows} {
    puts $out "# $title"
    puts $out [format "%-7s %7s %7s %7s %7s %7s %7s %7s %9s %9s %7s %7s" class nets C_med C_mean C_tot \
        R_med R_mean R_tot C_ext_pF C_est_pF Elm_med Elm_n]
    foreach row $rows {
        lassign $row class count c_med c_mean c_tot r_med r_mean r_tot c_ext c_est e_med e_count
        puts $out [format "%-7s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %9.2f %9.2f %7.3f %7d" $class $count \
            $c_med $c_mean $c_tot $r_med $r_mean $r_tot [expr {$c_ext / 1000}] [expr {$c_est / 1000}] $e_med $e_count]
    }
}

proc row_of {rows class} {
    foreach row $rows {
        if {[lindex $row 0] eq $class} { return $row }
    }
    error "correlation: no row for class $class"
}

# Stage grt: both flow estimates on the globally routed database
if {$stage eq "grt"} {
    read_stage $run_dir/6_grt.odb slow 1
    puts "correlation: classifying nets of 6_grt.odb"
    set nets [classify_nets]
    puts "correlation: [dict size $nets] nets"
    estimate_parasitics -placement -spef_file $report_dir/correlation_grt_placement.spef
    set placement [net_parasitics $nets $report_dir/correlation_grt_placement.spef]
    puts "correlation: placement estimate read"
    estimate_parasitics -global_routing -spef_file $report_dir/correlation_grt_routing.spef
    set routing [net_parasitics $nets $report_dir/correlation_grt_routing.spef]
    puts "correlation: global-routing estimate read"

    # Estimate by global routing again with the cut resistances of extract_corners (ohm, as kohm)
    foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    estimate_parasitics -global_routing -spef_file $report_dir/correlation_grt_routing_vias.spef
    set routing_vias [net_parasitics $nets $report_dir/correlation_grt_routing_vias.spef]
    puts "correlation: global-routing estimate with extraction's cut resistances read"
    set file [open $report_dir/correlation_grt.tsv w]
    dict for {name record} $nets {
        puts $file [join [concat [list $name [lindex $record 1] [lindex $record 2]] \
            [dict get $placement $name] [dict get $routing $name] [dict get $routing_vias $name]] "\t"]
    }
    close $file
    puts "correlation: wrote $report_dir/correlation_grt.tsv"
    exit
}

if {$stage ne "route"} {
    error "correlation: CORRELATION_STAGE is $stage, not grt or route"
}

# Stage route: extraction against the placement estimate on the routed database
read_stage $run_dir/7_route.odb slow 1
puts "correlation: classifying nets of 7_route.odb"
set nets [classify_nets]
puts "correlation: [dict size $nets] nets"

# Read the slow SPEF (capacitance 1.12 times nominal) and its timing
read_spef $run_dir/7_route_slow.spef
report_parasitic_annotation
set extracted [net_parasitics $nets $run_dir/7_route_slow.spef]
set spef_worst [worst_endpoints 50]
set spef_wns [sta::worst_slack -max]
puts "correlation: SPEF worst setup slack $spef_wns ns"

# Estimate by placement on the same database, as the flow times placement and the tree
estimate_parasitics -placement -spef_file $report_dir/correlation_placement.spef
set placement [net_parasitics $nets $report_dir/correlation_placement.spef]
set est_worst [worst_endpoints 50]
set est_wns [sta::worst_slack -max]
set est_at_spef [endpoint_slacks $spef_worst]
puts "correlation: placement-estimate worst setup slack $est_wns ns"

# Read the global-routing estimate of 6_grt.odb, matched by net name
set routing [dict create]
set routing_vias [dict create]
set placement_grt [dict create]
set file [open $report_dir/correlation_grt.tsv]
foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name class hpwl c_place r_place e_place c_grt r_grt e_grt c_via r_via e_via
    dict set routing_vias $name [list $c_via $r_via $e_via]
    dict set placement_grt $name [list $c_place $r_place $e_place]
    dict set routing $name [list $c_grt $r_grt $e_grt]
}
close $file

set place_rows [ratio_rows $nets $extracted $placement]
set place_grt_rows [ratio_rows $nets $extracted $placement_grt]
set grt_rows [ratio_rows $nets $extracted $routing]
set grt_via_rows [ratio_rows $nets $extracted $routing_vias]

# Scale the flow's wire capacitance by the total ratios (capacitance-weighted) of signal and clock nets.
# Resistance stays: its ratio runs from 2.9 on short nets (cut resistance, which the per-length
# figure lacks) to 0.39 on long ones, while the Elmore delay of medium nets agrees at 1.00.
set rc [platform_wire_rc]
set signal_rows [ratio_rows [dict filter $nets script {name record} {expr {[lindex $record 1] ne "clock"}}] $extracted $placement]
set signal_row [row_of $signal_rows all]
set clock_row [row_of $place_rows clock]
set k_signal_c [lindex $signal_row 4]
set k_signal_r 1.0
set k_clock_c [lindex $clock_row 4]
set k_clock_r 1.0
lassign [dict get $rc signal] signal_r signal_c
lassign [dict get $rc clock] clock_r clock_c
set_wire_rc -signal -resistance [expr {$signal_r * $k_signal_r}] -capacitance [expr {$signal_c * $k_signal_c}]
set_wire_rc -clock -resistance [expr {$clock_r * $k_clock_r}] -capacitance [expr {$clock_c * $k_clock_c}]
estimate_parasitics -placement -spef_file $report_dir/correlation_scaled.spef
set corrected [net_parasitics $nets $report_dir/correlation_scaled.spef]
set corrected_worst [worst_endpoints 50]
set corrected_wns [sta::worst_slack -max]
set corrected_at_spef [endpoint_slacks $spef_worst]
set corrected_rows [ratio_rows $nets $extracted $corrected]
puts "correlation: corrected placement-estimate worst setup slack $corrected_wns ns"

# Write the table
set out [open $report_dir/correlation.txt w]
foreach channel [list stdout $out] {
    puts $channel "# Parasitic correlation, slow corner; generator flow/correlation.tcl"
    puts $channel "# Extracted: $run_dir/7_route_slow.spef on 7_route.odb (OpenRCX, capacitance 1.12 x nominal)"
    puts $channel "# Ratios are extracted/estimated per net; C_tot and R_tot are sums over the class; C in wire capacitance only"
    print_rows $channel "estimate_parasitics -placement on 7_route.odb" $place_rows
    print_rows $channel "estimate_parasitics -placement on 6_grt.odb" $place_grt_rows
    print_rows $channel "estimate_parasitics -global_routing on 6_grt.odb" $grt_rows
    print_rows $channel "estimate_parasitics -global_routing on 6_grt.odb, cut resistances of extract_corners" $grt_via_rows
    print_rows $channel "estimate_parasitics -placement on 7_route.odb, wire capacitance scaled" $corrected_rows
    puts $channel [format "# Scale factors at slow: signal C %.3f R %.3f, clock C %.3f R %.3f" \
        $k_signal_c $k_signal_r $k_clock_c $k_clock_r]
    puts $channel "# Setup slack on 7_route.odb (ns)"
    puts $channel [format "wns spef %.3f placement %.3f placement_scaled %.3f" $spef_wns $est_wns $corrected_wns]
    set spef_slacks [lmap item $spef_worst {lindex $item 1}]
    puts $channel [format "worst50_mean spef %.3f placement %.3f placement_scaled %.3f" [mean $spef_slacks] \
        [mean [lmap item $est_worst {lindex $item 1}]] [mean [lmap item $corrected_worst {lindex $item 1}]]]
    puts $channel [format "spef_worst50_endpoints_mean spef %.3f placement %.3f placement_scaled %.3f" \
        [mean $spef_slacks] [mean $est_at_spef] [mean $corrected_at_spef]]
    puts $channel "# The 10 worst endpoints by SPEF: slack by SPEF, by placement estimate, by scaled estimate"
    foreach item [lrange $spef_worst 0 9] est [lrange $est_at_spef 0 9] cor [lrange $corrected_at_spef 0 9] {
        puts $channel [format "%-60s %7.3f %7.3f %7.3f" [get_full_name [lindex $item 0]] [lindex $item 1] $est $cor]
    }
}
close $out
puts "correlation: wrote $report_dir/correlation.txt"
