# Register cloning

# Registers beyond 40 loads: the rotation engines and MACs (CORDIC direction bits, operand selects), the
# rest of each lane (valid, stall, user index at the bank ports) and the scheduler, whose chip period
# reaches both lanes' user offsets (R2's worst path at sign-off, -0.706 ns, from u_sched.chip_period[0])
set ::clone_max_loads 40
set ::clone_units {lanes*.u_lane.* u_sched.*}
set ::clone_pins {D CLK RESET_B SCD SCE}

# Liberty's max_fanout, which repair_design meets
set ::clone_fanout_limit 8

proc unit_register {inst} {
    if {[$inst findITerm SCD] eq "NULL"} {
        return 0
    }
    foreach pattern $::clone_units {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Repeater: a buffer that drives no port
proc is_repeater {inst} {
    return [expr {[is_buffer $inst] && [llength [[[$inst findITerm X] getNet] getBTerms]] == 0}]
}

# Cell inputs that a net reaches through repeaters
proc register_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_repeater $inst]} {
            lappend loads {*}[register_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $term
        }
    }
    return $loads
}

proc net_repeaters {net} {
    set repeaters {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [is_repeater $inst]} {
            lappend repeaters $inst {*}[net_repeaters [[$inst findITerm X] getNet]]
        }
    }
    return $repeaters
}

# Driver of a pin's signal, through buffers: INSTANCE/PIN, or the port
proc signal_source {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set ports [lmap port [$net getBTerms] {$port getName}]
            return [expr {[llength $ports] ? "port [join $ports]" : "undriven [$net getName]"}]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return unconnected
}

proc term_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Setup slack in ns at a pin: the worst path through it, at the slow corner
proc pin_slack {term} {
    set pin [sta::find_pin [term_name $term]]
    if {$pin eq "" || $pin eq "NULL"} {
        error "clone: the timer has no pin [term_name $term]"
    }
    return [get_property $pin slack_max]
}

proc slack_text {slack} {
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
        return "unconstrained"
    }
    return [format %.3f $slack]
}

proc master_family {inst} {
    return [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]
}

# Check every unit register within the load limit, and every copy a twin of its original outside the chain.
# After repair, each instance drives at most Liberty's fanout directly.
proc check_register_clones {{repaired 0}} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        if {![unit_register $inst]} continue
        set count [llength [register_loads [[$inst findITerm Q] getNet]]]
        if {$count > $::clone_max_loads} {
            lappend faults "[$inst getName] drives $count loads, over $::clone_max_loads"
        }
    }
    foreach register $::register_clones {
        set original [$block findInst [dict get $register name]]
        if {$original eq "NULL"} {
            lappend faults "[dict get $register name] is missing"
            continue
        }
        set successor [dict get $register successor]
        if {$successor ne "" && [signal_source $successor] ne "[$original getName]/Q"} {
            lappend faults "[term_name $successor] no longer shifts from [$original getName]"
        }
        foreach instance [dict get $register instances] {
            set inst [$block findInst [dict get $instance name]]
            if {$repaired && $inst ne "NULL"} {
                set fanout [expr {[llength [[[$inst findITerm Q] getNet] getITerms]] - 1}]
                if {$fanout > $::clone_fanout_limit} {
                    lappend faults "[$inst getName] drives $fanout pins, over $::clone_fanout_limit, after repair"
                }
            }
        }
        foreach instance [lrange [dict get $register instances] 1 end] {
            set copy [$block findInst [dict get $instance name]]
            if {$copy eq "NULL"} {
                lappend faults "[dict get $instance name] is missing"
                continue
            }
            if {[master_family $copy] ne [master_family $original]} {
                lappend faults "[$copy getName] is a [[$copy getMaster] getName], its original a [[$original getMaster] getName]"
            }
            foreach pin $::clone_pins {
                # A source may be a copy of the original's source: copies hold their originals' values
                set copy_source [signal_source [$copy findITerm $pin]]
                set original_source [signal_source [$original findITerm $pin]]
                if {[regsub {_clone[0-9]+/} $copy_source /] ne [regsub {_clone[0-9]+/} $original_source /]} {
                    lappend faults "[$copy getName]/$pin comes from $copy_source, its original's from $original_source"
                }
            }
            # A copy may feed another copy's SCD (a later pass clones a cloned register's predecessor):
            # copies join no chain
            foreach load [register_loads [[$copy findITerm Q] getNet]] {
                if {[[$load getMTerm] getName] eq "SCD" && ![string match *_clone* [[$load getInst] getName]]} {
                    lappend faults "[$copy getName] feeds the scan input [term_name $load]"
                }
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "clone: [llength $faults] faults in the register clones"
    }
}


# Write the clone table: loads and slack of each original and copy, before cloning and now
proc write_register_clone_report {} {
    check_register_clones 1
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set report [open $::report_dir/4_place_clones.txt w]
    puts $report "# Register clones: loads and setup slack, slow corner, func, placement parasitics"
    puts $report "# Before: after global placement, before cloning. After: after repair and legalisation."
    puts $report "# An original's loads and slack before are the whole register's; a copy's are those of the loads"
    puts $report "# that it took over. Slack is the worst setup slack through the instance's Q, and D at the right."
    puts $report [format "registers %d" [llength $::register_clones]]
    puts $report [format "copies %d" $::clone_copies]
    puts $report [format "wns_ns %.3f before cloning, %.3f after cloning, %.3f after repair" \
        $::clone_wns_placed $::clone_wns_cloned [worst_slack -max]]
    puts $report [format "tns_ns %.2f before cloning, %.2f after cloning, %.2f after repair" \
        $::clone_tns_placed $::clone_tns_cloned [total_negative_slack -max]]
    puts $report ""
    puts $report [format "%-64s %-9s %6s %6s %9s %9s %9s %9s" instance role loads loads slack_ns slack_ns d_slack d_slack]
    puts $report [format "%-64s %-9s %6s %6s %9s %9s %9s %9s" "" "" before after before after before after]
    foreach register $::register_clones {
        foreach instance [dict get $register instances] {
            set inst [$block findInst [dict get $instance name]]
            if {[dict get $instance role] eq "original"} {
                set loads_before [dict get $register loads]
                set slack_before [dict get $register q_slack]
                set d_before [slack_text [dict get $register d_slack]]
            } else {
                set loads_before [dict get $instance loads]
                set slack_before [dict get $instance slack]
                set d_before -
            }
            puts $report [format "%-64s %-9s %6d %6d %9s %9s %9s %9s" [$inst getName] [dict get $instance role] \
                $loads_before [llength [register_loads [[$inst findITerm Q] getNet]]] \
                [slack_text $slack_before] [slack_text [pin_slack [$inst findITerm Q]]] \
                $d_before [slack_text [pin_slack [$inst findITerm D]]]]
        }
    }
    close $report
    puts "clone: table $::report_dir/4_place_clones.txt"
}

# Find the registers beyond the limit, with their loads and slack from the global placement.
# Loads are counted through the placer's repeaters.
set block [ord::get_db_block]
estimate_parasitics -placement
set ::clone_wns_placed [worst_slack -max]
set ::clone_tns_placed [total_negative_slack -max]
set top_module [$block getTopModule]
set core [$block getCoreArea]
set ::register_clones {}

# A copy takes its original's D and SCD, so a register that feeds a cloned one gains a load for each copy
# (R7: lanes[1].u_lane.u_cmac.s3_z[21] went from 40 to 41 loads as the scan predecessor of a cloned
# register). Passes repeat until no unit register is beyond the limit.
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set clone_candidates {}
    foreach inst [$block getInsts] {
        if {![unit_register $inst]} continue
        set loads [register_loads [[$inst findITerm Q] getNet]]
        if {[llength $loads] <= $::clone_max_loads} continue
        lappend clone_candidates $inst
        set load_slack($inst) [lmap term $loads {list $term [pin_slack $term]}]
        set q_slack($inst) [pin_slack [$inst findITerm Q]]
        set d_slack($inst) [pin_slack [$inst findITerm D]]
    }
    puts "clone: pass $pass, [llength $clone_candidates] registers beyond $::clone_max_loads loads"
    if {![llength $clone_candidates]} break

    foreach inst $clone_candidates {
        set name [$inst getName]
        set q_net [[$inst findITerm Q] getNet]

        # Require the register and its loads in the top module: nets into kept modules are not split here
        set terms [concat [lmap pin [concat Q $::clone_pins] {$inst findITerm $pin}] \
            [lmap entry $load_slack($inst) {lindex $entry 0}]]
        foreach term $terms {
            if {[$term getModNet] ne "NULL" || [[$term getInst] getModule] ne $top_module} {
                error "clone: [term_name $term] of $name lies inside a kept module"
            }
        }

        # Remove the repeaters; repair_design buffers each instance's own net again.
        # The resizer must remove them: after the timing-driven placement it keeps its list of net drivers until
        # it changes the netlist itself, and repair_design then skipped 106 of the 107 copies that odb had made.
        set repeaters [net_repeaters $q_net]
        set repeater_names [lmap repeater $repeaters {$repeater getName}]
        if {[llength $repeater_names]} {
            if {[llength [get_cells -quiet $repeater_names]] != [llength $repeater_names]} {
                error "clone: the timer does not find every repeater of $name"
            }
            remove_buffers {*}$repeater_names
        }
        foreach repeater_name $repeater_names {
            if {[$block findInst $repeater_name] ne "NULL"} {
                error "clone: repeater $repeater_name of $name was not removed"
            }
        }
        set q_net [[$inst findITerm Q] getNet]
        foreach entry $load_slack($inst) {
            if {[[lindex $entry 0] getNet] ne $q_net} {
                error "clone: [term_name [lindex $entry 0]] is not on $name's net after the repeaters' removal"
            }
        }

        # Split the loads by location into equal groups of at most the limit (location_groups of common.tcl)
        set nodes {}
        set successor ""
        foreach entry $load_slack($inst) {
            lassign $entry term slack
            lappend nodes [concat $term [term_location $term] $slack]
            if {[[$term getMTerm] getName] eq "SCD"} {
                set successor $term
            }
        }
        set group_count [expr {([llength $nodes] + $::clone_max_loads - 1) / $::clone_max_loads}]
        set groups [location_groups $nodes [expr {([llength $nodes] + $group_count - 1) / $group_count}]]
        set centres {}
        foreach group $groups {
            set x [tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]]
            set y [tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]]
            lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        }

        # Keep the group with the scan successor on the original, else the group nearest to it
        set kept -1
        if {$successor ne ""} {
            set kept [lsearch -not -exact [lmap group $groups {lsearch -exact -index 0 $group $successor}] -1]
        }
        if {$kept < 0} {
            lassign [$inst getLocation] inst_x inst_y
            set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $inst_x) + abs([lindex $centre 1] - $inst_y)}}]
            set kept [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        }
        set groups [linsert [lreplace $groups $kept $kept] 0 [lindex $groups $kept]]
        set centres [linsert [lreplace $centres $kept $kept] 0 [lindex $centres $kept]]

        # Copy the register for every other group, at the group's centre.
        # A copy takes the original's D, clock, reset, scan data and scan enable: it shifts in parallel with the
        # original and holds its value in both modes, joins no chain and feeds no SCD pin. The chains and what
        # they capture are unchanged, and only the original keeps the register's name.
        set master [$inst getMaster]
        set instances {}
        set index 0
        foreach group $groups centre $centres {
            set group_terms [lmap node $group {lindex $node 0}]
            set group_slack [tcl::mathfunc::min {*}[lmap node $group {lindex $node 3}]]
            if {$index == 0} {
                lappend instances [dict create name $name role original loads [llength $group] slack $group_slack \
                    terms [lmap node $group {lreplace $node 1 2}] location [$inst getLocation]]
                incr index
                continue
            }
            set copy_name "${name}_clone$index"
            set net_name "[$q_net getName]_clone$index"
            if {[$block findInst $copy_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
                error "clone: $copy_name or its net exists already"
            }
            set copy [odb::dbInst_create $block $master $copy_name]
            foreach pin $::clone_pins {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block $net_name]
            [$copy findITerm Q] connect $copy_net
            foreach term $group_terms {
                $term disconnect
                $term connect $copy_net
            }
            lassign $centre x y
            set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
            set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend instances [dict create name $copy_name role "copy" loads [llength $group] slack $group_slack \
                terms [lmap node $group {lreplace $node 1 2}] location [list $x $y]]
            incr index
        }
        lappend ::register_clones [dict create name $name loads [llength $nodes] repeaters [llength $repeaters] \
            q_slack $q_slack($inst) d_slack $d_slack($inst) successor $successor instances $instances]
    }
}
global_connect

# Check the clones, and time them
check_register_clones
estimate_parasitics -placement
set ::clone_wns_cloned [worst_slack -max]
set ::clone_tns_cloned [total_negative_slack -max]
set ::clone_copies 0
foreach register $::register_clones {
    incr ::clone_copies [expr {[llength [dict get $register instances]] - 1}]
}
puts [format "clone: %d registers, %d copies; WNS %.3f ns, TNS %.2f ns before cloning, WNS %.3f ns, TNS %.2f ns after" \
    [llength $::register_clones] $::clone_copies $::clone_wns_placed $::clone_tns_placed $::clone_wns_cloned $::clone_tns_cloned]

# Write each register, its instances, and their loads with the slack before cloning
set report [open $::report_dir/4_place_clones_before.txt w]
puts $report "# Register clones before repair: after global placement, slow corner, func, placement parasitics"
puts $report "# Registers of u_rot and u_cmac in both lanes with more than $::clone_max_loads loads. Setup slack in ns,"
puts $report "# before cloning: a register's at its Q and D, an instance's over the loads that it takes, then each load's."
puts $report [format "registers %d" [llength $::register_clones]]
puts $report [format "copies %d" $::clone_copies]
puts $report [format "wns_ns %.3f before cloning, %.3f after cloning" $::clone_wns_placed $::clone_wns_cloned]
puts $report [format "tns_ns %.2f before cloning, %.2f after cloning" $::clone_tns_placed $::clone_tns_cloned]
foreach register $::register_clones {
    puts $report ""
    puts $report [format "register %s loads %d repeaters_removed %d q_slack %s d_slack %s" [dict get $register name] \
        [dict get $register loads] [dict get $register repeaters] [slack_text [dict get $register q_slack]] \
        [slack_text [dict get $register d_slack]]]
    foreach instance [dict get $register instances] {
        lassign [dict get $instance location] x y
        puts $report [format "  %s %s loads %d slack %s at %.2f %.2f" [dict get $instance role] [dict get $instance name] \
            [dict get $instance loads] [slack_text [dict get $instance slack]] [um $x] [um $y]]
        foreach entry [dict get $instance terms] {
            puts $report [format "    %-72s %s" [term_name [lindex $entry 0]] [slack_text [lindex $entry 1]]]
        }
    }
}
close $report
