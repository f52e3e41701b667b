# Fill stage: metal fill on Metal1 to Metal5 and TopMetal1 to the kit's density rules, in the database.
# Reads final.odb and final_slow.spef; writes filled.odb and filled.def (flow/stream.sh makes filled.gds).
#
# Why fill here: the abstract (views/stc.lef) blocks Metal1 to TopMetal1 over the whole outline, so the top
# level cannot fill the macro, and fill added there would load nets that the macro's models leave out.
# TopMetal2 is the top level's and stays empty. Activ and GatPoly meet their density rules unfilled
# (trial D1: 35.71% and 18.21%), so they get no fill.
#
# Settings (the kit's filler rules: width 1 to 5 um on Metal1 to Metal5, 5 to 10 um on TopMetal1; space
# 0.42 um to metal and to other fill on Metal1 to Metal5, 3 um on TopMetal1). Figures from trial F1 on run
# R10's final database (runs/F1.rst):
# - Shapes: every rectangle of 1 to 5 um in 0.25 um steps, largest first, so that the channels between wires
#   take strips once the open areas hold squares. The platform's single 2 x 5 um shape at 1.0 um from wires
#   gave Metal2 2.7% of fill (16% in all) against the kit's minimum of 35%; 0.25 um steps give Metal2 1.7
#   points more than 0.5 um steps.
# - Metal1 to Metal4: 0.42 um from wires and between fill, the kit's minimum; Metal2 reaches 35% only so.
# - Metal5: 0.6 um from wires, to stay under the 60% maximum with its supply straps.
# - TopMetal1: 10 x 10, 10 x 5, 5 x 10 and 5 x 5 um, 3 um from the straps and between fill.
# - Every shape at least 1 um inside the outline (3 um on TopMetal1), so that top-level wires routed at
#   minimum spacing along the macro's edge keep the kit's 0.42 um (3 um) from its fill.
#
# Spacing to clock and critical nets: fill is floating metal that sign-off's extraction does not see (the
# filled database extracts to the same SPEF). Extracted as grounded metal, fill at the kit's minimum spacing
# from every wire took the worst setup slack at slow from +0.03 ns to -0.20 ns. So nets are kept clear by
# keep-outs on top of the fill's own spacing (below: beside a net's wires on their layer, and over and under
# them on the routing layers next to it):
# - clock-tree nets: 0.5 um beside; their launch and capture branches share the change;
# - signal nets under 0.15 ns of setup slack at slow (the driver's): 2.5 um beside, 1.5 um over and under;
# - signal nets under 0.45 ns: 0.5 um beside, 0.2 um over and under.
# With these, grounded fill leaves setup at slow +0.01 ns and hold at fast +0.05 ns (make fill-timing judges
# each run). The keep-outs are drawn as a temporary special net that the fill steps around, and removed
# before the database is written.

source [file join [file dirname [info script]] common.tcl]

# Keep-outs in um {beside over-and-under}: clock-tree nets; signal nets by tier {setup slack at slow under
# which, in ns, beside, over-and-under}, the first tier that a net is under
set keep_clock {0.5 0.0}
set keep_tiers {{0.15 2.5 1.5} {0.45 0.5 0.2}}
# Fill shape sizes: 1 to 5 um in steps of 0.25 um
set step 0.25

# Fill settings by layer: GDS layer, shapes, space between fill, space to other metal, space to the outline
set metal_shapes {}
set sides {}
for {set side 5.0} {$side >= 0.999} {set side [expr {$side - $step}]} {
    lappend sides [format %.2f $side]
}
foreach width $sides {
    foreach height $sides {
        lappend metal_shapes [list $width $height]
    }
}
# Largest area first; of equal areas the taller first
set metal_shapes [lsort -command {apply {{a b} {
    set area_a [expr {[lindex $a 0] * [lindex $a 1]}]
    set area_b [expr {[lindex $b 0] * [lindex $b 1]}]
    if {$area_a != $area_b} { return [expr {$area_a > $area_b ? -1 : 1}] }
    return [expr {[lindex $a 1] > [lindex $b 1] ? -1 : ([lindex $a 1] < [lindex $b 1] ? 1 : 0)}]
}}} $metal_shapes]
set fill_layers [list \
    Metal1 8 $metal_shapes 0.42 0.42 1.0 \
    Metal2 10 $metal_shapes 0.42 0.42 1.0 \
    Metal3 30 $metal_shapes 0.42 0.42 1.0 \
    Metal4 50 $metal_shapes 0.42 0.42 1.0 \
    Metal5 67 $metal_shapes 0.42 0.6 1.0 \
    TopMetal1 126 {{10 10} {10 5} {5 10} {5 5}} 3.0 3.0 3.0]

# The rules file that density_fill reads, written into the build folder
proc write_fill_rules {path} {
    set entries {}
    foreach {layer gds shapes space_fill space_metal space_outline} $::fill_layers {
        set widths [join [lmap shape $shapes {format %.2f [lindex $shape 0]}] ", "]
        set heights [join [lmap shape $shapes {format %.2f [lindex $shape 1]}] ", "]
        lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %.2f,
      "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %.2f, "space_to_non_fill": %.2f}}} \
            $layer $gds $layer $space_outline $widths $heights $space_fill $space_metal]
    }
    set handle [open $path w]
    puts $handle "{\"layers\": {\n[join $entries ",\n"]\n},\n\"outline\": {\"layer\": 39, \"datatype\": 4}}"
    close $handle
}

# Database and slow-corner timing of the final stage
read_corners slow
read_db $flow_build/final.odb
read_spef $flow_build/final_slow.spef
set ::clock_tree_built 1
read_sdc $flow_root/stc_func.sdc
read_spef $flow_build/final_slow.spef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]]} {
    error "fill: final.odb already holds fill"
}

# Nets kept clear, each with its tier: the clock trees, and signal nets with little setup slack at slow
# The clock keep-out is tier -1 below
set kept_nets {}
set kept_clock_nets 0
set kept_counts [lrepeat [llength $keep_tiers] 0]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "CLOCK"} {
        lappend kept_nets [list $net -1]
        incr kept_clock_nets
        continue
    } elseif {$type eq "SIGNAL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} continue
        set pin [get_pins -quiet [$driver getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
    } else {
        continue
    }
    for {set tier 0} {$tier < [llength $keep_tiers]} {incr tier} {
        if {$slack < [lindex $keep_tiers $tier 0]} {
            lappend kept_nets [list $net $tier]
            lset kept_counts $tier [expr {[lindex $kept_counts $tier] + 1}]
            break
        }
    }
}
set kept_summary [list "$kept_clock_nets clock nets: [lindex $keep_clock 0] um beside, [lindex $keep_clock 1] um over and under"]
foreach tier $keep_tiers count $kept_counts {
    lassign $tier slack side over
    lappend kept_summary "$count signal nets under $slack ns: $side um beside, $over um over and under"
}
puts "fill: kept clear: [join $kept_summary {; }]"

# Keep-outs as a temporary special net: each wire shape grown on its layer, and its footprint on the
# routing layers above and below
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers $layer
    }
}
set keepout_net [odb::dbNet_create $block FILL_KEEPOUT]
$keepout_net setSpecial
$keepout_net setSigType SIGNAL
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set boxes 0

# One keep-out box on the wire's layer and one on each routing layer next to it
proc keep_out {layer x0 y0 x1 y1 side over} {
    set position [lsearch -exact $::routing_layers $layer]
    if {$position < 0} return
    set half [expr {[$layer getWidth] / 2}]
    set grow [expr {$half + $side}]
    odb::dbSBox_create $::keepout_wire $layer [expr {min($x0, $x1) - $grow}] [expr {min($y0, $y1) - $grow}] \
        [expr {max($x0, $x1) + $grow}] [expr {max($y0, $y1) + $grow}] NONE
    incr ::boxes
    set grow [expr {$half + $over}]
    foreach neighbour [list [expr {$position - 1}] [expr {$position + 1}]] {
        if {$neighbour < 0 || $neighbour >= [llength $::routing_layers]} continue
        odb::dbSBox_create $::keepout_wire [lindex $::routing_layers $neighbour] \
            [expr {min($x0, $x1) - $grow}] [expr {min($y0, $y1) - $grow}] \
            [expr {max($x0, $x1) + $grow}] [expr {max($y0, $y1) + $grow}] NONE
        incr ::boxes
    }
}

# Walk each kept net's wire: consecutive points of a path are a segment on the current layer; a via moves
# to the next layer at the same point. Decoder opcodes: 0 path, 1 junction, 2 short, 3 virtual wire,
# 4 point, 5 point with extension, 6 via, 7 tech via, 8 rect, 9 iterm, 10 bterm, 11 rule, 12 end.
set decoder [odb::dbWireDecoder]
foreach entry $kept_nets {
    lassign $entry net tier
    if {$tier < 0} {
        lassign $keep_clock side over
    } else {
        lassign [lrange [lindex $keep_tiers $tier] 1 2] side over
    }
    set side [dbu $side]
    set over [dbu $over]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set last ""
    for {set steps 0} {1} {incr steps} {
        if {$steps > 1000000} {
            error "fill: wire of [$net getName] does not end"
        }
        set opcode [$decoder next]
        switch $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set last ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    keep_out $layer {*}$last {*}$point $side $over
                }
                set last $point
            }
            6 - 7 {
                set layer [$decoder getLayer]
            }
            8 - 9 - 10 - 11 {}
            12 { break }
            default {
                error "fill: unknown wire opcode $opcode on [$net getName]"
            }
        }
    }
}
puts "fill: $boxes keep-out boxes"

# Fill
set rules $flow_build/fill_rules.json
write_fill_rules $rules
set start [clock seconds]
density_fill -rules $rules
puts "fill: density_fill done in [expr {[clock seconds] - $start}] s"
odb::dbNet_destroy $keepout_net

# Fill per layer, as a share of the die
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu_per_um / $dbu_per_um}]
set counts [dict create]
set areas [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr counts $layer
    dict set areas $layer [expr {([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0) \
        + double([$box dx]) * [$box dy] / $dbu_per_um / $dbu_per_um}]
}
set path $report_dir/9_fill.txt
set report [open $path w]
puts $report "# Fill of final.odb by flow/fill.tcl: density_fill with $rules"
puts $report "# Kept clear, beyond the fill's own spacing: [join $kept_summary {; }]"
puts $report [format "die_area_um2 %.0f" $die_area]
puts $report [format "%-10s %8s %12s %8s" layer shapes area_um2 of_die]
foreach {layer gds shapes space_fill space_metal space_outline} $fill_layers {
    if {![dict exists $counts $layer]} {
        close $report
        error "fill: no fill on $layer"
    }
    puts $report [format "%-10s %8d %12.0f %7.2f%%" $layer [dict get $counts $layer] [dict get $areas $layer] \
        [expr {100.0 * [dict get $areas $layer] / $die_area}]]
}
close $report
puts [exec cat $path]

write_db $flow_build/filled.odb
write_def $flow_build/filled.def
puts "fill: written $flow_build/filled.odb and filled.def"
