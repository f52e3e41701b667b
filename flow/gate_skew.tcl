# Clock-gate skew
#
# The tree builder balances the clock gates as sinks of the upper tree, not the registers behind them, so two
# gated groups that talk to each other can sit 0.5 ns apart: in R5 the despreader's accumulators were clocked
# 0.56 ns before the chip-buffer read registers that feed them, and that path missed by 0.33 ns. This step
# delays a gate whose registers capture failing paths, by delay cells at its clock input, as far as the paths
# that those registers launch allow. Sourced by the ECO stage on the routed parasitics, before repair; the
# hold repair that follows covers the paths into the delayed registers.

set gate_delay_cell sg13g2_dlygate4sd1_1
# Setup slack to win beyond zero, and to leave on the paths that the delayed registers launch
set gate_skew_margin 0.05
set gate_skew_keep 0.10
# Delay cells at one gate's input at most, over all passes, and the hold miss that the hold repair after
# this step may be left to mend
set gate_delay_max_cells 4
set gate_hold_allowance 0.15
set gate_cells [dict create]

# The clock gate above a register's clock pin, through buffers; NULL if none
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            return $cell
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return NULL
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# Registers behind a gate, through the clock buffers of its subtree
proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[$inst findITerm Q] ne "NULL"} {
                    lappend registers $inst
                }
            }
        }
        set nets $next
    }
    return $registers
}

proc clock_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq ""} {
        error "gate_skew: no clock arrival at $pin_name"
    }
    return $arrival
}

# Hold slack on the paths into a gate's registers (data and scan data, both corners)
proc gate_hold_room {gate} {
    set room 1e9
    foreach inst [gate_registers $gate] {
        foreach pin_name {D SCD} {
            if {[$inst findITerm $pin_name] eq "NULL"} continue
            set slack [get_property [get_pins "[$inst getName]/$pin_name"] slack_min]
            if {$slack ne "" && $slack < $room} {
                set room $slack
            }
        }
    }
    return $room
}

# Setup slack that a gate's registers leave on the paths they launch
proc gate_launch_room {gate} {
    set room 1e9
    foreach inst [gate_registers $gate] {
        set slack [get_property [get_pins "[$inst getName]/Q"] slack_max]
        if {$slack ne "" && $slack < $room} {
            set room $slack
        }
    }
    return $room
}

set gate_delays 0
set gate_block [ord::get_db_block]
# Extra delay asked of gates downstream of a gate that has no room to move
set downstream_needs [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
    # Failing endpoints first, then the timer's figures for them
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
        lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set needs [dict create]
    foreach end $ends {
        lassign $end end_pin slack
        set end_term [sta::sta_to_db_pin $end_pin]
        if {$end_term eq "NULL"} continue
        set capture [$end_term getInst]
        if {[$capture findITerm CLK] eq "NULL"} continue
        set gate [clock_gate_of $capture]
        if {$gate eq "NULL"} continue
        set need [expr {-$slack + $gate_skew_margin}]
        set name [$gate getName]
        if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
            dict set needs $name $need
        }
    }
    dict for {name need} $downstream_needs {
        if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
            dict set needs $name $need
        }
    }
    set downstream_needs [dict create]
    set inserted 0
    dict for {name need} $needs {
        set gate [$gate_block findInst $name]
        set room [expr {[gate_launch_room $gate] - $gate_skew_keep}]
        set hold_room [expr {[gate_hold_room $gate] + $gate_hold_allowance}]
        set target [expr {min($need, $room, $hold_room)}]
        set cells_before [expr {[dict exists $gate_cells $name] ? [dict get $gate_cells $name] : 0}]
        if {$need > $room} {
            # Ask the gates that capture this gate's worst launched paths for the difference
            set registers [gate_registers $gate]
            set clock_pins {}
            foreach inst $registers {
                lappend clock_pins [get_pins "[$inst getName]/CLK"]
            }
            foreach path [find_timing_paths -from $clock_pins -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                    -slack_max [expr {$room + $gate_skew_keep + $need}]] {
                set term [sta::sta_to_db_pin [get_property $path endpoint]]
                if {$term eq "NULL" || [[$term getInst] findITerm CLK] eq "NULL"} continue
                set later [clock_gate_of [$term getInst]]
                if {$later eq "NULL" || $later eq $gate} continue
                set extra [expr {$need - [get_property $path slack] + $gate_skew_keep}]
                set later_name [$later getName]
                if {![dict exists $downstream_needs $later_name] || [dict get $downstream_needs $later_name] < $extra} {
                    dict set downstream_needs $later_name $extra
                }
            }
        }
        if {$target < 0.05 || $cells_before >= $gate_delay_max_cells} {
            puts [format "gate_skew: pass %d, %s needs %.3f ns, its registers leave %.3f, hold room %.3f: not moved" \
                $pass $name $need $room $hold_room]
            continue
        }
        set start [clock_arrival "$name/CLK"]
        set cells 0
        lassign [$gate getLocation] x y
        while {$cells_before + $cells < $gate_delay_max_cells && [clock_arrival "$name/CLK"] - $start < $target - 0.05} {
            set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $gate_delay_cell -load_pins [get_pins "$name/CLK"] \
                -location [list [um $x] [um $y]] -buffer_name gate_delay -net_name gate_delay]]
            [[$cell findITerm X] getNet] setSigType CLOCK
            incr cells
            incr gate_delays
            incr inserted
        }
        dict set gate_cells $name [expr {$cells_before + $cells}]
        puts [format "gate_skew: pass %d, %s needs %.3f ns, room %.3f, hold room %.3f, %d delay cells, %.3f ns later" \
            $pass $name $need $room $hold_room $cells [expr {[clock_arrival "$name/CLK"] - $start}]]
    }
    report_worst_slack -max
    if {$inserted == 0 && [dict size $downstream_needs] == 0} break
}
puts "gate_skew: $gate_delays delay cells at clock gates"
