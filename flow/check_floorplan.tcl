# Floorplan and scan targets

source [file join [file dirname [info script]] common.tcl]
set floorplan_odb $::env(FLOW_CHECK_FLOORPLAN)
set checked_odb $::env(FLOW_CHECK_ODB)
puts "check_floorplan: $checked_odb, utilisation from $floorplan_odb"

# Targets
# The outline was set at RTL freeze (f6138e0) from 53% starting utilisation and is held since. The one later
# RTL change (both-direction second CORDIC iteration, +92,700 um2) starts the same core at 54.95%; the band
# of 52 to 56% holds the design to that outline's budget.
set frozen_die_um {4309.44 1077.30}
set utilisation_min_pct 52.0
set utilisation_max_pct 56.0
set aspect 4.0
set aspect_tolerance 0.01
set min_channel_um 40.0
set min_keepout_um 10.0
set chain_count 8
set edge_of_prefix {
    chip_* south
    sym_* north
    code_* west
    clk_* east
    rst_n east
    cfg_* east
    scan_* east
    test_mode east
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set unused_layers {TopMetal2}

set passed 0
set failed 0
proc verdict {item ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS  $item: $text"
    } else {
        incr ::failed
        puts "FAIL  $item: $text"
    }
}

# Utilisation at the floorplan, from its own database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set std 0.0
set macro 0.0
set fdbu [$floorplan_block getDbUnitsPerMicron]
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $fdbu / $fdbu}]
    if {[$master isBlock]} {
        set macro [expr {$macro + $area}]
    } elseif {[$master isCore]} {
        set std [expr {$std + $area}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_die [$floorplan_block getDieArea]
set core_um2 [expr {double([$floorplan_core dx]) * [$floorplan_core dy] / $fdbu / $fdbu}]
set utilisation [expr {100.0 * ($std + $macro) / $core_um2}]
verdict utilisation [expr {$utilisation >= $utilisation_min_pct && $utilisation <= $utilisation_max_pct}] \
    [format "%.2f%% at the floorplan (53%% at RTL freeze; band %.0f to %.0f)" $utilisation $utilisation_min_pct $utilisation_max_pct]
set die_width [expr {double([$floorplan_die dx]) / $fdbu}]
set die_height [expr {double([$floorplan_die dy]) / $fdbu}]
verdict outline [expr {abs($die_width - [lindex $frozen_die_um 0]) < 0.005 && abs($die_height - [lindex $frozen_die_um 1]) < 0.005}] \
    [format "die %.2f x %.2f um (frozen at RTL freeze: %.2f x %.2f)" $die_width $die_height {*}$frozen_die_um]

# The checked database
read_db $checked_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($ratio - $aspect) <= $aspect_tolerance}] \
    [format "die %.2f x %.2f um, %.4f:1 (target %.0f:1)" [um [$die dx]] [um [$die dy]] $ratio $aspect]
set same_outline [expr {[$die xMin] == [$floorplan_die xMin] && [$die yMin] == [$floorplan_die yMin] &&
    [$die xMax] == [$floorplan_die xMax] && [$die yMax] == [$floorplan_die yMax] &&
    [$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin] &&
    [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}]
verdict outline $same_outline "die and core as at the floorplan"

# Macros: count, legality
set macros [macro_instances]
set chip_buffers [macro_instances RM_IHPSG13_1P_256x64_c2_bm_bist]
set banks [macro_instances RM_IHPSG13_2P_256x32_c2_bm_bist]
verdict macro_count [expr {[llength $chip_buffers] == 1 && [llength $banks] == 4 && [llength $macros] == 5}] \
    "[llength $chip_buffers] chip buffer, [llength $banks] factor banks, [llength $macros] macros"

set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            lappend problems "[$a getName] overlaps [$b getName]"
        }
    }
}
verdict macro_legal [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "inside the core, fixed, on grid, no overlap"}]

# Channels between macros
proc separation_um {p q} {
    set dx [expr {max(0, max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax]))}]
    set dy [expr {max(0, max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax]))}]
    return [um [expr {max($dx, $dy)}]]
}
set narrowest ""
set narrowest_um 1e9
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set gap [separation_um [$a getBBox] [$b getBBox]]
        if {$gap < $narrowest_um} {
            set narrowest_um $gap
            set narrowest "[$a getName] to [$b getName]"
        }
    }
}
verdict macro_channels [expr {$narrowest_um >= $min_channel_um}] [format "narrowest %.1f um, %s (target %.0f)" $narrowest_um $narrowest $min_channel_um]

# Legalised: every standard cell on a row
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set off_row 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![dict exists $row_origins [[$inst getBBox] yMin]]} {
        incr off_row
    }
}
set legalised [expr {$off_row == 0}]
puts "note: [expr {$legalised ? {every cell is on a row} : "$off_row cells are not on a row yet: keep-outs are judged by the rows, the grid without the cells"}]"

# Keep-outs: no row, and in a legalised database no cell, within the halo of a macro
set intruders {}
set halo [dbu $min_keepout_um]
proc near_macro {box macro halo} {
    set mbox [$macro getBBox]
    return [expr {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]}]
}
foreach row [$block getRows] {
    foreach m $macros {
        if {[near_macro [$row getBBox] $m $halo]} {
            lappend intruders "row [$row getName] near [$m getName]"
        }
    }
}
if {$legalised} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
        foreach m $macros {
            if {[near_macro [$inst getBBox] $m $halo]} {
                lappend intruders "[$inst getName] near [$m getName]"
            }
        }
    }
}
verdict macro_keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] rows or cells within $min_keepout_um um of a macro[expr {[llength $intruders] ? {: } : {}}][join [lrange $intruders 0 4] {, }]"

# Orientation: each macro's signal pins face away from the core edge that it sits on
proc pin_side {inst} {
    set box [$inst getBBox]
    set sx 0.0
    set sy 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set pin [$term getBBox]
        set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set cx [expr {$sx / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {$sy / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($cx) / [$box getDX] > abs($cy) / [$box getDY]} {
        return [expr {$cx > 0 ? "east" : "west"}]
    }
    return [expr {$cy > 0 ? "north" : "south"}]
}
proc flush_edge {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set edges {}
    if {[$box yMin] - [$core yMin] <= [dbu 1.0]} { lappend edges south }
    if {[$core yMax] - [$box yMax] <= [dbu 1.0]} { lappend edges north }
    return $edges
}
set problems {}
set facing {}
foreach inst $macros {
    set side [pin_side $inst]
    set edges [flush_edge $inst]
    lappend facing "[$inst getName] [$inst getOrient] faces $side"
    if {[llength $edges] != 1} {
        lappend problems "[$inst getName] is not flush with the south or north edge"
    } elseif {($edges eq "south" && $side ne "north") || ($edges eq "north" && $side ne "south")} {
        lappend problems "[$inst getName] on the $edges edge has its pins to the $side"
    }
}
verdict macro_orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : [join $facing ", "]}]

# Placement by the data flow: chip buffer westmost and on the south edge, lane 0's banks west of lane 1's,
# each lane's two banks stacked in one column
set problems {}
set chip_buffer [lindex $chip_buffers 0]
set bank_columns [dict create]
foreach inst $banks {
    dict lappend bank_columns [[$inst getBBox] xMin] $inst
}
set columns [lsort -integer [dict keys $bank_columns]]
if {[flush_edge $chip_buffer] ne "south"} {
    lappend problems "the chip buffer is not on the south edge"
}
if {[llength $columns] != 2} {
    lappend problems "the banks stand in [llength $columns] columns, not two"
} else {
    foreach column $columns {
        set pair [dict get $bank_columns $column]
        set edges [lsort [concat {*}[lmap inst $pair {flush_edge $inst}]]]
        if {[llength $pair] != 2 || $edges ne {north south}} {
            lappend problems "banks at x [um $column] are not one on each long edge"
        }
    }
    if {[[$chip_buffer getBBox] xMax] > [lindex $columns 0]} {
        lappend problems "the chip buffer is not west of the lanes"
    }
}
verdict macro_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "chip buffer south-west, banks in two columns on both long edges"}]

# Pins: each port on the edge of its prefix, on a signal layer
proc pin_edge {term} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}
proc pin_layers {term} {
    set layers {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}
set problems {}
set counted 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set expected ""
    foreach {pattern edge} $edge_of_prefix {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    set edge [pin_edge $term]
    incr counted
    if {$expected eq ""} {
        lappend problems "$name has no edge in the plan"
    } elseif {$edge ne $expected} {
        lappend problems "$name is on the $edge edge, not $expected"
    }
    foreach layer [pin_layers $term] {
        if {$layer ni $signal_layers} {
            lappend problems "$name has a pin on $layer"
        }
    }
}
verdict pin_edges [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 7] {; }]" : "$counted signal ports on their edges"}]

# Pins beside their macros: chip samples between the chip buffer and lane 0, soft symbols between the north banks
proc pin_centre {term axis} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}
set problems {}
if {[llength $columns] == 2} {
    set lane0_west [lindex $columns 0]
    set lane0_east [[lindex [dict get $bank_columns $lane0_west] 0] getBBox]
    set lane0_east [$lane0_east xMax]
    set lane1_west [lindex $columns 1]
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[string match chip_* $name]} {
            set x [pin_centre $term x]
            if {$x < [[$chip_buffer getBBox] xMax] || $x > $lane0_west} {
                lappend problems "$name at x [um $x] is not between the chip buffer and lane 0"
            }
        } elseif {[string match sym_* $name]} {
            set x [pin_centre $term x]
            if {$x < $lane0_east || $x > $lane1_west} {
                lappend problems "$name at x [um $x] is not between the lanes' north banks"
            }
        }
    }
}
if {[llength $columns] != 2} {
    lappend problems "no two bank columns to measure from"
}
verdict pin_stretches [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "chip_* east of the chip buffer, sym_* between the lanes"}]

# Routing layers: signals Metal2 to Metal5, supply pins on TopMetal1, TopMetal2 unused
set problems {}
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set range "[expr {$min_layer eq {NULL} ? {unset} : [$min_layer getName]}]-[expr {$max_layer eq {NULL} ? {unset} : [$max_layer getName]}]"
if {$range ne "[lindex $signal_layers 0]-[lindex $signal_layers end]"} {
    lappend problems "the database routes signals on $range"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach term [$net getBTerms] {
        if {[pin_layers $term] ne $supply_pin_layer} {
            lappend problems "supply pin [$term getName] is on [pin_layers $term]"
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer in $unused_layers} {
                lappend problems "[$net getName] has a wire on $layer"
                break
            }
        }
    }
}
verdict routing_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : "signals $range, supply pins on $supply_pin_layer, nothing on [join $unused_layers]"}]

# Supplies: every supply pin of every instance on VDD or VSS, both nets with block pins and a connected grid
set problems {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [$term getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
# The grid check names every unconnected instance; the count above is enough
suppress_message PSM 39
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        lappend problems "$name has no block pins"
        continue
    }
    if {[catch {check_power_grid -net $name {*}[expr {$legalised ? {} : {-floorplanning}}]} message]} {
        lappend problems "$name grid: $message"
    }
}
verdict supplies [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 5] {; }]" : "every supply pin on VDD or VSS, both grids connected"}]

# Scan chains: trace each from scan_in to scan_out through registers, lock-up latches and buffers
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc net_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} continue
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend sinks {*}[net_sinks $out]
            }
        } else {
            lappend sinks $term
        }
    }
    foreach term [$net getBTerms] {
        lappend sinks $term
    }
    return $sinks
}
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            return $term
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}
proc is_lockup {inst} {
    return [string match sg13g2_dll* [[$inst getMaster] getName]]
}

set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend problems "[$inst getName] is no scan flip-flop"
    }
}
set scan_enable [$block findBTerm scan_en]
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [net_source $net] ne $scan_enable} {
        lappend problems "[$inst getName] takes its scan enable from elsewhere than scan_en"
    }
}

set in_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend problems "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    set ended ""
    while {$ended eq ""} {
        set next {}
        set out_port ""
        foreach sink [net_sinks $net] {
            if {[string match "*dbBTerm*" $sink]} {
                if {[string match scan_out* [$sink getName]]} {
                    set out_port [$sink getName]
                }
                continue
            }
            set inst [$sink getInst]
            set pin [[$sink getMTerm] getName]
            if {([is_scan_flop $inst] && $pin eq "SCD") || ([is_lockup $inst] && $pin eq "D")} {
                lappend next $inst
            }
        }
        if {$out_port ne ""} {
            set ended $out_port
            break
        }
        if {[llength $next] != 1} {
            set ended "a fork or dead end after [expr {$previous eq {} ? {the port} : [$previous getName]}] ([llength $next] scan loads)"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $in_chain $inst]} {
            set ended "a loop at [$inst getName]"
            break
        }
        dict set in_chain $inst $chain
        if {[is_scan_flop $inst]} {
            # Crossing clock domains needs a lock-up latch right before
            if {$previous ne "" && [is_scan_flop $previous] && [clock_domain $previous] ne [clock_domain $inst]} {
                lappend problems "chain $chain crosses from [clock_domain $previous] to [clock_domain $inst] without a lock-up latch at [$inst getName]"
            }
            incr length
        }
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain from scan_in\[$chain\] ends at $ended"
    }
    lappend lengths $length

    # No chain ends on a synchroniser's first stage: the last register alone feeds no other register
    if {$previous ne "" && [is_scan_flop $previous]} {
        set functional {}
        foreach sink [net_sinks [[$previous findITerm Q] getNet]] {
            if {![string match "*dbBTerm*" $sink]} {
                lappend functional $sink
            }
        }
        if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
            lappend problems "chain $chain ends on [$previous getName], which alone feeds [[[lindex $functional 0] getInst] getName]"
        }
    }
}
foreach inst $scan_flops {
    if {![dict exists $in_chain $inst]} {
        lappend problems "[$inst getName] is in no chain"
    }
}

# A register that alone feeds another of its clock domain (a synchroniser's first stage) shifts into that
# register and no other
foreach inst $scan_flops {
    set functional {}
    set shifted {}
    foreach sink [net_sinks [[$inst findITerm Q] getNet]] {
        if {[string match "*dbBTerm*" $sink]} {
            lappend functional $sink
            continue
        }
        set pin [[$sink getMTerm] getName]
        if {$pin eq "SCD" || ([is_lockup [$sink getInst]] && $pin eq "D")} {
            lappend shifted [$sink getInst]
        } else {
            lappend functional $sink
        }
    }
    if {[llength $functional] != 1 || [string match "*dbBTerm*" [lindex $functional 0]]} continue
    set load [lindex $functional 0]
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop [$load getInst]]} continue
    if {[clock_domain $inst] ne [clock_domain [$load getInst]]} continue
    if {[llength $shifted] && $shifted ne [list [$load getInst]]} {
        lappend problems "[$inst getName] feeds [[$load getInst] getName] but shifts into [[lindex $shifted 0] getName]"
    }
}
verdict scan_chains [expr {![llength $problems] && [llength $lengths] == $chain_count}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 5] {; }]" : "$chain_count chains of [join $lengths {, }] registers, [llength $scan_flops] scan flip-flops"}]

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
