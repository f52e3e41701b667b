# Repeaters on clock port nets: each clock port drives its tree through a buffer beside the port, and no
# load of that net lies further than a repeater's reach from its driver.
#
# Why: the SDC drives every input through sg13g2_buf_4, and the tree builder places a clock's root buffer
# beside its sinks, which can lie a millimetre from the port; its clock-net repair leaves a port net with
# more than one load alone. Over 1,006 um unbuffered, the root buffer's input reads 0.433 ns of slew at slow,
# against the specification's 0.3 ns (Clock tree).

# Manhattan distance in um between two points in database units
proc clock_port_distance {x0 y0 x1 y1} {
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of the instance that holds a terminal, in database units
proc clock_port_iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point reach_um of Manhattan path from x0 y0 towards x1 y1, along x first, then y (database units)
proc clock_port_step {x0 y0 x1 y1 reach_um} {
    set reach [expr {round($reach_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set dx [expr {$x1 - $x0}]
    if {abs($dx) >= $reach} {
        return [list [expr {$x0 + ($dx > 0 ? $reach : -$reach)}] $y0]
    }
    set rest [expr {$reach - abs($dx)}]
    set dy [expr {$y1 - $y0}]
    return [list $x1 [expr {$y0 + ($dy > 0 ? min($rest, $dy) : max(-$rest, $dy))}]]
}

# Insert one sg13g2_buf_16 on net at x y (database units) that drives load_iterms; returns its output net
proc clock_port_buffer {net x y load_iterms name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pins [lmap iterm $load_iterms {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    # insert_buffer appends a number to the names it is given
    set added [insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name $name -net_name ${name}_net]
    set inst [expr {$added eq "" ? "NULL" : [$block findInst [get_full_name $added]]}]
    if {$inst eq "NULL"} {
        error "clock_ports: insert_buffer made no instance $name on [$net getName]"
    }
    puts [format "clock_ports: %s (sg13g2_buf_16) at %.1f %.1f um drives %d loads of %s" [$inst getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $load_iterms] [$net getName]]
    return [[$inst findITerm X] getNet]
}

# Repeaters from a driver at x y: while a load lies further than reach_um, one buffer reach_um along the path
# towards the furthest load drives every load that is further from the driver than the buffer is
proc clock_port_repeat {net x y reach_um base {depth 1}} {
    set far {}
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [clock_port_iterm_xy $iterm] lx ly
        set distance [clock_port_distance $x $y $lx $ly]
        if {$distance > $reach_um} {
            lappend far $iterm
            if {$distance > $worst} {
                set worst $distance
                set target [list $lx $ly]
            }
        }
    }
    if {![llength $far]} {
        return
    }
    if {$depth > 8} {
        error "clock_ports: more than 8 repeaters on [$net getName]"
    }
    lassign [clock_port_step $x $y {*}$target $reach_um] bx by
    set loads [lmap iterm $far {
        lassign [clock_port_iterm_xy $iterm] lx ly
        expr {[clock_port_distance $bx $by $lx $ly] < [clock_port_distance $x $y $lx $ly] ? $iterm : [continue]}
    }]
    set next [clock_port_buffer $net $bx $by $loads ${base}r${depth}_]
    clock_port_repeat $next $bx $by $reach_um $base [expr {$depth + 1}]
}

# Every port that is a clock source in the SDC: a buffer inset_um inside the core beside the port when a load
# of the port net lies further than port_reach_um from the port, then repeaters every repeater_reach_um.
# Returns the number of buffers added.
proc repeat_clock_ports {port_reach_um inset_um repeater_reach_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set before [llength [$block getInsts]]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set port [$block findBTerm $name]
            if {$port eq "NULL"} continue
            set net [$port getNet]
            set box [$port getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set worst 0
            foreach iterm [$net getITerms] {
                lassign [clock_port_iterm_xy $iterm] lx ly
                set worst [expr {max($worst, [clock_port_distance $px $py $lx $ly])}]
            }
            puts [format "clock_ports: %s drives %d loads, the furthest %.0f um from the port" $name \
                [llength [$net getITerms]] $worst]
            if {$worst <= $port_reach_um} continue
            # The buffer's place: inset_um inside the core's edge nearest the port, level with the port
            set inset [expr {round($inset_um * $units)}]
            set bx [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset)}]
            set by [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset)}]
            set base clkport_${name}_
            set next [clock_port_buffer $net $bx $by [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }] $base]
            clock_port_repeat $next $bx $by $repeater_reach_um $base
        }
    }
    return [expr {[llength [$block getInsts]] - $before}]
}
