# Scan stage

source [file join [file dirname [info script]] common.tcl]
read_stage $flow_build/2_floorplan.odb
set block [ord::get_db_block]

# Global placement, which orders the chains
# Timing-driven placement is off: the chains change the netlist after this placement.
global_placement -density $::env(FLOW_PLACE_DENSITY)

# Scan chains: eight, balanced, each in one band of the core, stitched by location
set chain_count 8

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Every flip-flop must have been replaced
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $name]} {
        error "scan: [$inst getName] ($name) was not replaced by a scan flip-flop"
    }
}
set flop_count [llength $scan_flops]
puts "scan: $flop_count scan flip-flops"

foreach inst $scan_flops {
    set domain($inst) [clock_domain $inst]
}

# Keep a register next to the one it alone feeds (synchroniser stages, shift registers):
# no chain may end on, or leave from, a synchroniser's first stage.
foreach inst $scan_flops {
    set loads {}
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} continue
    foreach term [$q_net getITerms] {
        if {[$term getIoType] ne "OUTPUT"} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![info exists domain($next)] || $next eq $inst} continue
    if {$domain($next) ne $domain($inst)} continue
    set successor($inst) $next
    set predecessor($next) $inst
}

# Units: runs of linked registers, placed at their first register
set units {}
set taken [dict create]
proc add_unit {head} {
    upvar units units taken taken
    set run {}
    set inst $head
    while {![dict exists $taken $inst]} {
        dict set taken $inst 1
        lappend run $inst
        if {![info exists ::successor($inst)]} break
        set inst $::successor($inst)
    }
    lappend units $run
}
foreach inst $scan_flops {
    if {![info exists predecessor($inst)]} {
        add_unit $inst
    }
}
# A ring of linked registers has no head: start it anywhere
foreach inst $scan_flops {
    if {![dict exists $taken $inst]} {
        add_unit $inst
    }
}

proc unit_x {run} { return [lindex [[lindex $run 0] getLocation] 0] }
proc unit_y {run} { return [lindex [[lindex $run 0] getLocation] 1] }

# Bands: units by height, cut into equal counts of registers
set by_height [lsort -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} $units]
set placed 0
foreach run $by_height {
    set size [llength $run]
    set band [expr {min($chain_count - 1, int(($placed + $size / 2.0) * $chain_count / $flop_count))}]
    lappend band_units($band) $run
    incr placed $size
}

# Order of one domain's units in a band: west along its upper half, back east along its lower half,
# so that each chain starts and ends at the east edge, where the scan pins are
proc snake {runs} {
    set heights [lsort -real [lmap run $runs {unit_y $run}]]
    set median [lindex $heights [expr {[llength $heights] / 2}]]
    set upper {}
    set lower {}
    foreach run $runs {
        if {[unit_y $run] >= $median} {
            lappend upper $run
        } else {
            lappend lower $run
        }
    }
    set west [lsort -command {apply {{a b} {expr {[unit_x $b] - [unit_x $a]}}}} $upper]
    set east [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $lower]
    return [concat $west $east]
}

# Stitching
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_count 0
set report [open $report_dir/3_scan_chains.txt w]
puts $report "# Scan chains"

proc lockup_latch {chain after_inst d_net} {
    global block lockup_master tie_master lockup_count
    incr lockup_count
    set name "scan_lockup_$chain\_$lockup_count"
    set latch [odb::dbInst_create $block $lockup_master $name]
    set tie [odb::dbInst_create $block $tie_master "$name\_tie"]
    lassign [$after_inst getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set q_net [odb::dbNet_create $block "$name\_q"]
    set reset_net [odb::dbNet_create $block "$name\_reset_n"]
    [$latch findITerm D] connect $d_net
    [$latch findITerm GATE_N] connect [[$after_inst findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $reset_net
    [$tie findITerm L_HI] connect $reset_net
    [$latch findITerm Q] connect $q_net
    return $q_net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists band_units($chain)]} {
        error "scan: chain $chain has no registers"
    }
    # Group the band's units by clock domain
    set domains [dict create]
    foreach run $band_units($chain) {
        dict lappend domains $domain([lindex $run 0]) $run
    }
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst ""
    set previous_domain ""
    set length 0
    set segments {}
    foreach key [lsort [dict keys $domains]] {
        # Cross clock domains only through a lock-up latch on the launching clock
        if {$previous_domain ne ""} {
            if {![string match */0 $previous_domain]} {
                error "scan: chain $chain leaves an inverted clock domain, which needs another lock-up latch"
            }
            set previous_net [lockup_latch $chain $previous_inst $previous_net]
        }
        set count 0
        foreach run [snake [dict get $domains $key]] {
            foreach inst $run {
                [$inst findITerm SCD] connect $previous_net
                [$inst findITerm SCE] connect $scan_enable
                set previous_net [[$inst findITerm Q] getNet]
                set previous_inst $inst
                incr count
            }
        }
        lappend segments "$key $count"
        incr length $count
        set previous_domain $key
    }

    # Chain end: the scan output port leaves its tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous_net
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set driver [net_driver $old_net]
        if {[llength [$old_net getITerms]] == 1 && $driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old_net
    }
    puts $report "chain $chain: $length registers, domains {[join $segments {, }]}, ends [$previous_inst getName]"
}
puts $report "lockup_latches $lockup_count"
close $report
puts [exec cat $report_dir/3_scan_chains.txt]

# Supplies of the lock-up latches and their ties
global_connect

write_stage 3_scan
write_picture 3_scan

# Reports
write_summary 3_scan
write_route_estimate 3_scan
