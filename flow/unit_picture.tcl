# Placement picture by unit

source [file join [file dirname [info script]] common.tcl]

set odb $::env(FLOW_PICTURE_ODB)
set um_per_pixel [expr {[info exists ::env(FLOW_PICTURE_UM_PER_PIXEL)] ? $::env(FLOW_PICTURE_UM_PER_PIXEL) : 1.0}]
set name [file rootname [file tail $odb]]_units
if {![file exists $odb]} {
    error "unit_picture: no database $odb"
}
read_db $odb
set block [ord::get_db_block]

# Name the units by instance-name prefix (registers and macros keep their hierarchy in the flat netlist),
# with their colours; index 0 is the background, 1 the cells that no rule places in a unit
set units {
    background  -                        #ffffff white
    other       -                        #cccccc "light grey"
    regs        u_regs.*                 #8c564b brown
    cfg_if      u_cfg_if.*               #e377c2 pink
    sched       u_sched.*                #bcbd22 olive
    chip_buf    u_chip_buf.*             #17becf cyan
    despread    u_despread.*             #2ca02c green
    code_fifo   u_code_fifo.*            #9467bd purple
    sym_out     u_sym_out.*              #ff7f0e orange
    lane0_cmac  {lanes\[0\].u_lane.u_cmac.*} #d62728 red
    lane0_rot   {lanes\[0\].u_lane.u_rot.*}  #1f77b4 blue
    lane1_cmac  {lanes\[1\].u_lane.u_cmac.*} #f4a582 salmon
    lane1_rot   {lanes\[1\].u_lane.u_rot.*}  #92c5de "light blue"
    bank_ports  {lanes\[*\].u_lane.u_bank_ports.*} #ffd92f yellow
    sram        -                        #4d4d4d "dark grey"
    outline     -                        #000000 black
}
set unit_names {}
set unit_index [dict create]
foreach {unit pattern colour colour_name} $units {
    dict set unit_index $unit [llength $unit_names]
    lappend unit_names $unit
}
set other [dict get $unit_index other]
set sram [dict get $unit_index sram]

# Name every instance's unit: its prefix, or none yet. A macro belongs to the unit that owns it (bank ports
# or chip_buf), so that its input logic is found, and is drawn as an SRAM.
set instances {}
set labelled 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] && ![$master isBlock]} continue
    lappend instances $inst
    set plain [string map {\\ {}} [$inst getName]]
    foreach {unit pattern colour colour_name} $units {
        if {$pattern ne "-" && [string match $pattern $plain]} {
            set label($inst) [dict get $unit_index $unit]
            incr labelled
            break
        }
    }
}
puts "unit_picture: [llength $instances] cells and macros, $labelled named by unit"

# Give unnamed cells a unit, nearest first, in three passes:
# data: backward from each unit's cells through data inputs (not clock, reset or scan pins);
# control: the same through reset and scan pins, which places the tie cells and the reset and scan-enable trees;
# forward: from each unit's cells to the loads that are still unnamed (output port buffers).
set control_pins {RESET_B SCE SCD}
set clock_pins {CLK GATE_N A_CLK B_CLK}
proc spread {front direction pins} {
    upvar label label
    set count 0
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach term [$inst getITerms] {
                set pin [[$term getMTerm] getName]
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin in $::clock_pins} continue
                if {$direction eq "backward"} {
                    if {![$term isInputSignal] || ($pins eq "data" && $pin in $::control_pins)} continue
                    set neighbours {}
                    set driver [net_driver $net]
                    if {$driver ne "NULL"} {
                        set neighbours [list [$driver getInst]]
                    }
                } else {
                    if {[$term getIoType] ne "OUTPUT"} continue
                    set neighbours [lmap load [$net getITerms] {$load getInst}]
                }
                foreach neighbour $neighbours {
                    if {[info exists label($neighbour)] || [[$neighbour getMaster] isBlock]} continue
                    set label($neighbour) $label($inst)
                    lappend next $neighbour
                    incr count
                }
            }
        }
        set front $next
    }
    return $count
}
proc labelled {} {
    upvar label label
    set found {}
    foreach inst $::instances {
        if {[info exists label($inst)]} {
            lappend found $inst
        }
    }
    return $found
}
set by_data [spread [labelled] backward data]
set by_control [spread [labelled] backward all]
set by_load [spread [labelled] forward all]
set unplaced 0
foreach inst $instances {
    if {![info exists label($inst)]} {
        set label($inst) $other
        incr unplaced
    }
}
puts "unit_picture: units found through data inputs $by_data, reset and scan pins $by_control, loads $by_load; $unplaced left"

# Paint the cells, then the macros, the pins and the die outline, one palette index a pixel, north up
set die [$block getDieArea]
set dbu_per_pixel [expr {[$block getDbUnitsPerMicron] * $um_per_pixel}]
set width [expr {int(ceil([$die dx] / $dbu_per_pixel))}]
set height [expr {int(ceil([$die dy] / $dbu_per_pixel))}]
set pixels [lrepeat [expr {$width * $height}] 0]
proc paint {box index} {
    upvar pixels pixels width width height height
    lassign $box x0 y0 x1 y1
    set left [expr {max(0, int(floor(($x0 - [$::die xMin]) / $::dbu_per_pixel)))}]
    set right [expr {min($width - 1, int(ceil(($x1 - [$::die xMin]) / $::dbu_per_pixel)) - 1)}]
    set top [expr {max(0, $height - int(ceil(($y1 - [$::die yMin]) / $::dbu_per_pixel)))}]
    set bottom [expr {min($height - 1, $height - 1 - int(floor(($y0 - [$::die yMin]) / $::dbu_per_pixel)))}]
    for {set y $top} {$y <= $bottom} {incr y} {
        set row [expr {$y * $width}]
        for {set x $left} {$x <= $right} {incr x} {
            lset pixels [expr {$row + $x}] $index
        }
    }
}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set cells [dict create]
set area [dict create]
set centre_x [dict create]
set centre_y [dict create]
foreach inst $instances {
    if {[[$inst getMaster] isBlock]} continue
    set index $label($inst)
    lassign [box_of $inst] x0 y0 x1 y1
    paint [list $x0 $y0 $x1 $y1] $index
    set cell_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {![dict exists $cells $index]} {
        dict set cells $index 0
        dict set area $index 0.0
        dict set centre_x $index 0.0
        dict set centre_y $index 0.0
    }
    dict incr cells $index
    dict set area $index [expr {[dict get $area $index] + $cell_area}]
    dict set centre_x $index [expr {[dict get $centre_x $index] + $cell_area * ($x0 + $x1) / 2.0}]
    dict set centre_y $index [expr {[dict get $centre_y $index] + $cell_area * ($y0 + $y1) / 2.0}]
}
set outline [dict get $unit_index outline]
set macros {}
foreach inst $instances {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    paint [list $x0 $y0 $x1 $y1] $outline
    set inset [expr {2 * $dbu_per_pixel}]
    paint [list [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]] $sram
    lappend macros [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
        [um $x0] [um $y0] [um $x1] [um $y1]]
}
set pin_size [expr {2 * $dbu_per_pixel}]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        paint [list [expr {$x - $pin_size}] [expr {$y - $pin_size}] [expr {$x + $pin_size}] [expr {$y + $pin_size}]] $outline
    }
}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
foreach edge [list [list $x0 $y0 $x1 [expr {$y0 + $dbu_per_pixel}]] [list $x0 [expr {$y1 - $dbu_per_pixel}] $x1 $y1] \
    [list $x0 $y0 [expr {$x0 + $dbu_per_pixel}] $y1] [list [expr {$x1 - $dbu_per_pixel}] $y0 $x1 $y1]] {
    paint $edge $outline
}

# Write the PNG: 8-bit palette, one unfiltered scanline a row, zlib-compressed
proc png_chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set palette ""
foreach {unit pattern colour colour_name} $units {
    append palette [binary format H6 [string range $colour 1 end]]
}
set scanlines ""
for {set y 0} {$y < $height} {incr y} {
    append scanlines \x00 [binary format c* [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]]]
}
set picture $report_dir/$name.png
set handle [open $picture wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $handle [png_chunk PLTE $palette]
puts -nonewline $handle [png_chunk IDAT [zlib compress $scanlines 9]]
puts -nonewline $handle [png_chunk IEND ""]
close $handle
if {[file size $picture] < 5000} {
    error "unit_picture: $picture was not written"
}
puts "unit_picture: picture $picture, $width x $height pixels"

# Write the legend: colour, unit, cells, area and the area's centre
set caption $report_dir/$name.txt
set report [open $caption w]
puts $report "# Placement by unit: $name.png, written by flow/unit_picture.tcl (make unit-picture) from [file tail $odb]"
puts $report [format "# North up, %.1f um a pixel, die %.2f x %.2f um. Black: die outline, pins, macro outlines." \
    $um_per_pixel [um [$die dx]] [um [$die dy]]]
puts $report "# Registers and macros are placed in a unit by their names. Each unnamed cell takes the unit of the nearest"
puts $report "# named cell that its output reaches through data inputs; then through reset and scan pins (tie cells,"
puts $report "# reset and scan-enable trees); then of the named cell that drives it (output port buffers)."
puts $report ""
puts $report [format "%-12s %-8s %-12s %-32s %7s %10s %9s %9s" unit colour name prefix cells area_um2 centre_x centre_y]
foreach {unit pattern colour colour_name} $units {
    set index [dict get $unit_index $unit]
    if {$unit in {background outline}} continue
    if {$unit eq "sram"} {
        puts $report [format "%-12s %-8s %-12s %-32s %7d" $unit $colour $colour_name "(macros)" [llength $macros]]
        continue
    }
    set count 0
    set unit_area 0.0
    if {[dict exists $cells $index]} {
        set count [dict get $cells $index]
        set unit_area [dict get $area $index]
        set x [format %.0f [um [expr {[dict get $centre_x $index] / $unit_area}]]]
        set y [format %.0f [um [expr {[dict get $centre_y $index] / $unit_area}]]]
    } else {
        set x -
        set y -
    }
    puts $report [format "%-12s %-8s %-12s %-32s %7d %10.0f %9s %9s" $unit $colour $colour_name $pattern $count \
        [expr {$unit_area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}] $x $y]
}
puts $report ""
puts $report [format "cells by rule: name %d, data inputs %d, reset and scan pins %d, driver %d, none %d" \
    [expr {$labelled - [llength $macros]}] $by_data $by_control $by_load $unplaced]
foreach macro $macros {
    puts $report [format "macro %s %s %s at %.2f %.2f to %.2f %.2f" {*}$macro]
}
close $report
puts "unit_picture: legend $caption"
