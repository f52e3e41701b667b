# ECO moves at single registers: register pull (first) and useful skew (at the end of the file)
#
# Register pull: a register whose D is reached through a chain of repeaters across a long wire, and whose
# Q has slack to spare, moves beside the gate that drives the chain; the chain goes and the long wire moves
# to the Q side, where repair buffers it again.
#
# R7 after global routing: lanes[0].u_lane.u_rot.cordic_b.g_stage[7].y_q[15] and [19] sat west of lane 0's
# factor bank 0, beside their loads, while their stage-7 logic sat east of it; the D side crossed the
# 703 um macro through a gate at 0.50 ns of slew and six repeaters (1.1 ns), -0.48 and -0.50 ns.

# Repeater: a buffer that drives one cell input and no port
proc pull_is_repeater {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2}]
}

# Root of a clock net: the first driver upstream that is not a buffer (a clock gate's output or the port)
proc pull_clock_root {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "port [join [lmap port [$net getBTerms] {$port getName}]]"
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Nearest leaf clock net to x y with the same root and room for one more sink within the fanout limit of 8:
# a net driven by a buffer whose loads are all register clock pins
proc pull_leaf_net {root x y} {
    set best "NULL"
    set best_distance 1e30
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {$sinks < 1 || $sinks >= 8} continue
        set leaf 1
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getName] ne "CLK"} {
                set leaf 0
                break
            }
        }
        if {!$leaf || [pull_clock_root $net] ne $root} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Pull every register with setup slack under slack_limit ns at D, at least min_repeaters single-load
# repeaters ahead of D, and at least q_margin ns of setup slack at Q. Returns the count pulled.
proc pull_registers {slack_limit min_repeaters q_margin} {
    set block [ord::get_db_block]

    # Candidates first: the timer's paths must not be read once the netlist changes
    # (a later timing query frees the path ends, so they are read out before any)
    set failing {}
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack_limit]
    foreach end $ends {
        lappend failing [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    }
    set candidates {}
    foreach entry $failing {
        lassign $entry pin_name d_slack
        if {![regexp {^(.*)/D$} $pin_name -> inst_name]} continue
        set q_pin [sta::find_pin "$inst_name/Q"]
        if {$q_pin eq "" || $q_pin eq "NULL"} continue
        # slack in ns from the pin property
        lappend candidates [list $inst_name $d_slack [get_property $q_pin slack_max]]
    }

    set pulled 0
    foreach candidate $candidates {
        lassign $candidate inst_name d_slack q_slack
        # odb keeps the bus brackets of a name escaped
        set reg [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$reg eq "NULL" || [$reg findITerm SCD] eq "NULL"} continue

        # Walk back from D through single-load repeaters
        set chain {}
        set net [[$reg findITerm D] getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![pull_is_repeater $inst]} break
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        }
        set gate_term [net_driver $net]
        if {[llength $chain] < $min_repeaters || $gate_term eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        if {$q_slack < $q_margin} {
            puts [format "pull: %s D %.3f ns, %d repeaters, Q %.3f ns: not moved" $inst_name $d_slack [llength $chain] $q_slack]
            continue
        }

        # The clock from the nearest leaf of the same root that has room, so that no long clock wire follows
        set gate [$gate_term getInst]
        lassign [$gate getLocation] x y
        set clock_term [$reg findITerm CLK]
        set leaf_net [pull_leaf_net [pull_clock_root [$clock_term getNet]] $x $y]
        if {$leaf_net eq "NULL"} {
            puts [format "pull: %s D %.3f ns: no leaf clock net with room near the gate, not moved" $inst_name $d_slack]
            continue
        }

        # D straight from the gate; the chain and its nets removed; the register beside the gate
        set d_term [$reg findITerm D]
        $d_term disconnect
        foreach repeater $chain {
            set out [[$repeater findITerm X] getNet]
            odb::dbInst_destroy $repeater
            if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
                odb::dbNet_destroy $out
            }
        }
        $d_term connect $net
        $clock_term disconnect
        $clock_term connect $leaf_net
        $reg setLocation $x $y
        $reg setPlacementStatus PLACED
        puts [format "pull: %s D %.3f ns, %d repeaters removed, Q %.3f ns: moved to %.1f %.1f um beside %s, clock from %s" \
            $inst_name $d_slack [llength $chain] $q_slack [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$gate getName] \
            [$leaf_net getName]]
        incr pulled
    }
    return $pulled
}

# Useful skew at single registers: a register that misses setup at D, with slack to spare at Q and at its
# D's hold check, takes its clock through one more buffer placed beside it, which delays its capture edge.
#
# R7 after the first ECO round: the last misses were captured early against their launch, by 0.61 ns at
# u_despread.antenna_sum[2].total_re[15] (the despreader's gate branch against the chip buffer's read
# gate) and 0.39 ns at u_chip_buf.memory_address[7].

# Delay each register with setup slack under slack_limit ns at D, at least q_margin ns of setup slack at Q
# and hold_margin ns of hold slack at D, by one sg13g2_buf_2 on its clock pin; then buffer the clock leaves
# of clk_cfg that span over 500 um (buffer_long_clock_leaves). Returns the count of delayed registers.
proc skew_registers {slack_limit q_margin hold_margin} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]

    # Read the timer's path ends out before any other query frees them
    set failing {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_limit] {
        lappend failing [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
    }
    set candidates {}
    foreach entry $failing {
        lassign $entry pin_name d_slack
        if {![regexp {^(.*)/D$} $pin_name -> inst_name]} continue
        set q_pin [sta::find_pin "$inst_name/Q"]
        set d_pin [sta::find_pin $pin_name]
        if {$q_pin eq "" || $q_pin eq "NULL"} continue
        lappend candidates [list $inst_name $d_slack [get_property $q_pin slack_max] [get_property $d_pin slack_min]]
    }

    set count 0
    foreach candidate $candidates {
        lassign $candidate inst_name d_slack q_slack hold_slack
        if {$q_slack < $q_margin || $hold_slack < $hold_margin} {
            puts [format "skew: %s D %.3f ns, Q %.3f ns, hold %.3f ns: not delayed" $inst_name $d_slack $q_slack $hold_slack]
            continue
        }
        set reg [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$reg eq "NULL"} continue
        set clock_term [$reg findITerm CLK]
        set leaf_net [$clock_term getNet]
        set name "skew_[incr count]"
        set buffer [odb::dbInst_create $block $master ${name}_buf]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $clock_term disconnect
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm X] connect $net
        $clock_term connect $net
        lassign [$reg getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "skew: %s D %.3f ns, Q %.3f ns, hold %.3f ns: clock through %s_buf" \
            $inst_name $d_slack $q_slack $hold_slack $name]
    }

    # The second round's clock edits end with the long leaves (buffer_long_clock_leaves below)
    buffer_long_clock_leaves 500 "port clk_cfg"
    return $count
}

# Sinks {term x y} in groups of at most two within max_distance um of each other (Manhattan), each sink
# paired with its nearest free neighbour. R7 grouped by count (location_groups), which paired two
# register-port input registers 1 mm apart behind one buffer: 206 ps of clock slew at typ.
proc pull_sink_pairs {sinks max_distance} {
    set limit [expr {$max_distance * 1000}]
    set free [lsort -integer -index 1 $sinks]
    set groups {}
    while {[llength $free]} {
        set seed [lindex $free 0]
        set free [lrange $free 1 end]
        set best -1
        set best_distance $limit
        set index 0
        foreach node $free {
            set distance [expr {abs([lindex $node 1] - [lindex $seed 1]) + abs([lindex $node 2] - [lindex $seed 2])}]
            if {$distance <= $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        if {$best < 0} {
            lappend groups [list $seed]
        } else {
            lappend groups [list $seed [lindex $free $best]]
            set free [lreplace $free $best $best]
        }
    }
    return $groups
}

# Long clock leaves: a leaf clock net of the given root (a buffer driving only register and latch clock
# pins) whose driver and sinks span more than max_span um (half-perimeter) gets one sg13g2_buf_4 for each
# group of at most two sinks within 150 um (pull_sink_pairs), at the group's centre and fed from the leaf;
# the leaf buffer then drives only those
# buffers. R7's sign-off rehearsal read 309 ps of clock slew at typ_1p20V_25C (limit 150 ps) on 12 clk_cfg
# pins: the register port's input registers and two lock-up latches, on leaves of up to 2.2 mm. clk_core's
# leaves of 500 to 960 um stayed within the limit and are left as built.
# A group buffer more than max_hop um (Manhattan) from the leaf's driver is fed through sg13g2_buf_8
# repeaters on the straight line between them, evenly spaced, so that no hop exceeds max_hop. R8 fed each
# group buffer straight from the leaf driver: one sg13g2_buf_16 drove buffers 991 and 1152 um away
# (clknet_3_0_0_clk_cfg_regs), and their inputs read 0.296 and 0.312 ns of slew at slow against the
# specification's 0.3 ns; the pins 100 um from the driver read 0.21 ns, so the driver's whole 2.2 mm load
# sets the slew, and repeaters shorten it.
proc buffer_long_clock_leaves {max_span root {max_hop 400.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
    set repeaters 0
    set long_nets {}
    # Repair's wire buffers leave some leaves as signal nets: a leaf is found by its loads, not its type.
    # The tree builder's dummy loads (clkload*) go with their group.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set sinks {}
        set leaf 1
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            if {[[$term getMTerm] getName] ni {CLK GATE_N} && ![string match clkload* [[$term getInst] getName]]} {
                set leaf 0
                break
            }
            lassign [$term getAvgXY] ok x y
            lappend sinks [list $term $x $y]
        }
        if {!$leaf || [llength $sinks] < 2 || [pull_clock_root $net] ne $root} continue
        # Span of the driver and the sinks
        set box [$net getTermBBox]
        set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
        if {$span > $max_span} {
            lappend long_nets [list $net $sinks $span]
        }
    }
    set count 0
    foreach entry $long_nets {
        lassign $entry net sinks span
        lassign [[net_driver $net] getAvgXY] ok driver_x driver_y
        set index 0
        foreach group [pull_sink_pairs $sinks 150.0] {
            incr index
            set name "[$net getName]_leaf$index"
            set buffer [odb::dbInst_create $block $master ${name}_buf]
            set group_net [odb::dbNet_create $block $name]
            $group_net setSigType CLOCK
            set sum_x 0
            set sum_y 0
            foreach node $group {
                lassign $node term x y
                $term disconnect
                $term connect $group_net
                incr sum_x $x
                incr sum_y $y
            }
            set buffer_x [expr {$sum_x / [llength $group]}]
            set buffer_y [expr {$sum_y / [llength $group]}]
            # Repeaters from the driver towards a far group buffer, the last one feeding it
            set distance [expr {(abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)) / 1000.0}]
            set hops [expr {int(ceil($distance / $max_hop))}]
            set feed_net $net
            for {set hop 1} {$hop < $hops} {incr hop} {
                set repeater [odb::dbInst_create $block $repeater_master ${name}_rep${hop}_buf]
                set repeater_net [odb::dbNet_create $block ${name}_rep${hop}]
                $repeater_net setSigType CLOCK
                [$repeater findITerm A] connect $feed_net
                [$repeater findITerm X] connect $repeater_net
                set fraction [expr {double($hop) / $hops}]
                $repeater setLocation [expr {int($driver_x + ($buffer_x - $driver_x) * $fraction)}] \
                    [expr {int($driver_y + ($buffer_y - $driver_y) * $fraction)}]
                $repeater setPlacementStatus PLACED
                set feed_net $repeater_net
                incr repeaters
            }
            [$buffer findITerm A] connect $feed_net
            [$buffer findITerm X] connect $group_net
            $buffer setLocation $buffer_x $buffer_y
            $buffer setPlacementStatus PLACED
            incr count
        }
        puts [format "clock leaf: %s, %d sinks over %.0f um, %d buffers" [$net getName] [llength $sinks] $span $index]
    }
    puts "clock leaf: $count group buffers, $repeaters repeaters at most $max_hop um apart"
    return $count
}
