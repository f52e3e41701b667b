# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
read_stage $::env(FLOW_SYNTH_ODB)
set block [ord::get_db_block]

# Split tie cells per load, then remove the buffers that ABC left; cells are counted without them
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# Replace flip-flops by scan flip-flops
# This must come before the power grid: scan_replace crashes once the grid exists on this kit.
scan_replace

# Outline, fixed at RTL freeze (f6138e0): 4:1 die, derived then from the synthesised area at 53% of the
# core (std cells with scan 1,914,531 um2, macros 478,247 um2). Later RTL changes fill the same core.
set row_height 3.78
set site_width 0.48
# Die-to-core margins: whole sites in x, whole rows in y, so that the core starts on the tracks
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {8936 * $site_width}]
set core_height [expr {279 * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
lassign [cell_areas] std_area macro_area
puts [format "outline: std cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
    $std_area $macro_area $core_width $core_height \
    [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $flow_root/make_tracks.tcl
source $flow_root/fastroute.tcl

# Macros
# The SRAMs' pins lie along their bottom edge (R0). Those flush with the south edge are flipped (MX, R180)
# so that every macro faces the logic band between the strips.
set keepout 10.0
set channel 40.0

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Macro origins on the site grid; one flush with the core's east edge steps back to the grid inside it
proc place_sram {inst x y orientation} {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Chip buffer: the front end's west corner, flush with the south edge
set chip_buffers [macro_instances RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $chip_buffers] != 1} {
    error "floorplan: expected one chip buffer, found [llength $chip_buffers]"
}
set chip_buffer [lindex $chip_buffers 0]
lassign [macro_size $chip_buffer] chip_buffer_width chip_buffer_height
place_sram $chip_buffer $core_x0 $core_y0 MX

# Factor banks: two per lane, in lane order of their instance names
set banks [lsort -dictionary [lmap inst [macro_instances RM_IHPSG13_2P_256x32_c2_bm_bist] {$inst getName}]]
if {[llength $banks] != 4} {
    error "floorplan: expected four factor banks, found [llength $banks]"
}
proc shared_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
        incr length
    }
    return $length
}
lassign $banks bank0 bank1 bank2 bank3
if {[shared_prefix $bank0 $bank1] <= [shared_prefix $bank1 $bank2] || [shared_prefix $bank2 $bank3] <= [shared_prefix $bank1 $bank2]} {
    error "floorplan: the bank names do not pair into lanes: $banks"
}
lassign [macro_size [$block findInst [lindex $banks 0]]] bank_width bank_height

# The front end spans the chip buffer and the chip-sample pins east of it; the lanes share the rest.
set pin_pitch [expr {4 * $site_width}]
set chip_pin_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] chip_*]]
set chip_pin_span [expr {max($channel, $chip_pin_count * $pin_pitch)}]
set front_end_width [expr {$chip_buffer_width + $chip_pin_span + 2.0 * $keepout}]
set lane_width [expr {($core_width - $front_end_width) / 2.0}]
if {$lane_width < $bank_width + $channel} {
    error "floorplan: lanes of [format %.1f $lane_width] um do not fit a bank and a channel"
}

# Lane 0: banks at its west end; lane 1, mirrored: banks at its east end
set lane0_bank_x [expr {$core_x0 + round($front_end_width / $site_width) * $site_width}]
set lane1_bank_x [expr {$core_x1 - $bank_width}]
set north_bank_y [expr {$core_y1 - $bank_height}]
place_sram [$block findInst [lindex $banks 0]] $lane0_bank_x $core_y0 MX
place_sram [$block findInst [lindex $banks 1]] $lane0_bank_x $north_bank_y R0
place_sram [$block findInst [lindex $banks 2]] $lane1_bank_x $core_y0 R180
place_sram [$block findInst [lindex $banks 3]] $lane1_bank_x $north_bank_y MY

# Keep standard cells out of a ring around each macro
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# Pins
# Each group is spread evenly along its stretch of edge, in bit order, on the routing tracks.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend group [$term getName]
            }
        }
        if {![llength $group]} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc place_pin_row {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south {
                set x [expr {round($along / 0.48) * 0.48}]
                place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.20 0.84} -force_to_die_boundary
            }
            north {
                set x [expr {round($along / 0.48) * 0.48}]
                place_pin -pin_name $name -layer Metal2 -location [list $x $::die_height] -pin_size {0.20 0.84} -force_to_die_boundary
            }
            west {
                set y [expr {round($along / 0.42) * 0.42}]
                place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {0.84 0.20} -force_to_die_boundary
            }
            east {
                set y [expr {round($along / 0.42) * 0.42}]
                place_pin -pin_name $name -layer Metal3 -location [list $::die_width $y] -pin_size {0.84 0.20} -force_to_die_boundary
            }
        }
        incr index
    }
}

# Chip samples: south edge, just east of the chip buffer
place_pin_row [port_names {chip_data* chip_strobe}] south \
    [expr {$core_x0 + $chip_buffer_width + $keepout}] [expr {$lane0_bank_x - $keepout}]

# Soft symbols: north edge, between the lanes' north banks
place_pin_row [port_names {sym_data* sym_user* sym_valid sym_ready}] north \
    [expr {$lane0_bank_x + $bank_width + $keepout}] [expr {$lane1_bank_x - $keepout}]

# Code chips: west edge, above the chip buffer
place_pin_row [port_names {code_data* code_valid code_ready}] west \
    [expr {$core_y0 + $chip_buffer_height + $keepout}] $core_y1

# Scan, register port, clocks and reset: east edge, between lane 1's banks, clocks in the middle
set east_ports [port_names {scan_out* scan_in* scan_en test_mode cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]
set half [expr {[llength $east_ports] / 2}]
set east_ports [concat [lrange $east_ports 0 [expr {$half - 1}]] [port_names {clk_cfg rst_n clk_core}] [lrange $east_ports $half end]]
place_pin_row $east_ports east [expr {$core_y0 + $bank_height + $keepout}] [expr {$north_bank_y - $keepout}]

# Power grid
source $flow_root/pdn.tcl

write_stage 2_floorplan
write_picture 2_floorplan 1

# Reports
write_summary 2_floorplan
puts [exec cat $report_dir/2_floorplan.txt]
