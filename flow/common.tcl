# Stage setup

set_thread_count 4

set flow_root [file normalize [file dirname [info script]]]
set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set report_dir $flow_build/reports
file mkdir $report_dir

# Corners: Liberty of the standard cells and of the SRAMs
set corner_libraries [dict create \
    slow [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] \
    fast [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)]]

proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [dict get $::corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
    }
}

# Read a stage's database with its corners, parasitics and the flow's constraints.
# The flow times the functional SDC with scan_en and test_mode left free.
# From the clock-tree stage on, the budgets count from the built tree (tree_built 1).
proc read_stage {odb {corners {slow fast}} {tree_built 0}} {
    read_corners $corners
    read_db $odb
    source $::platform_dir/setRC.tcl
    set_estimate_rc $corners
    set ::flow_test_inputs_free 1
    set ::clock_tree_built $tree_built
    read_sdc $::flow_root/stc_func.sdc
}

# Placement estimates corrected to sign-off's extraction, per corner
# Measured on R2's routed database, all 149,637 nets matched by name (runs/excerpts/R2_correlation.txt,
# flow/correlation.tcl): at slow, the extracted wire capacitance (kit rules, x 1.12) is 1.041 times the
# placement estimate on signal nets and 1.128 times on clock nets; fast takes the same ratios times 0.88/1.12,
# as sign-off scales. Resistance stays: its ratio runs from 2.9 on short nets (the estimate has no cut
# resistance) to 0.39 on long ones (upper layers), and the Elmore delay of medium nets agrees at 1.00.
# What the estimate still misses (WNS -0.42 against -0.87 ns there) is weak cells on detoured long nets:
# the 0.6 ns slew target and the repair on the global routes take those.
# Global-route estimates read the layers' own values (setRC.tcl).
proc set_estimate_rc {corners} {
    foreach {corner signal_cap clock_cap} {slow 1.80168E-04 1.63348E-04 fast 1.41561E-04 1.28345E-04} {
        if {$corner ni $corners} continue
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance $signal_cap
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance $clock_cap
    }
}

proc write_stage {name} {
    write_db $::flow_build/$name.odb
    puts "stage database: $::flow_build/$name.odb"
}

# Macros by master: the SRAMs are the only blocks
proc macro_instances {{pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Standard-cell and macro area in um2
proc cell_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set std 0.0
    set macro 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro [expr {$macro + $area}]
        } elseif {[$master isCore]} {
            set std [expr {$std + $area}]
        }
    }
    return [list $std $macro]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    return NULL
}

# Clock port and inversion behind a register's clock pin, through buffers, inverters and clock gates
proc clock_domain {inst} {
    set parity 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            error "clock_domain: [$inst getName] has an unconnected clock pin"
        }
        foreach term [$net getBTerms] {
            return "[$term getName]/$parity"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "clock_domain: clock net [$net getName] has no driver"
        }
        set cell [[[$driver getInst] getMaster] getName]
        switch -glob $cell {
            sg13g2_lgcp_* - sg13g2_slgcp_* { set input CLK }
            sg13g2_buf_* - sg13g2_dlygate* { set input A }
            sg13g2_inv_* { set input A; set parity [expr {1 - $parity}] }
            default { error "clock_domain: the clock of [$inst getName] passes $cell, which is not traced" }
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    error "clock_domain: the clock of [$inst getName] is deeper than 32 cells"
}

# Stage summary: outline, cells, utilisation
proc write_summary {name} {
    set block [ord::get_db_block]
    lassign [cell_areas] std_area macro_area
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore]} {
            incr cells
        }
    }
    set report [open $::report_dir/$name.txt w]
    puts $report "# Stage $name"
    puts $report [format "die_um %.2f x %.2f" [um [$die dx]] [um [$die dy]]]
    puts $report [format "core_um %.2f x %.2f" [um [$core dx]] [um [$core dy]]]
    puts $report [format "aspect %.4f" [expr {double([$die dx]) / [$die dy]}]]
    puts $report [format "std_cells %d" $cells]
    puts $report [format "std_cell_area_um2 %.0f" $std_area]
    puts $report [format "macro_area_um2 %.0f" $macro_area]
    puts $report [format "utilisation_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        puts $report [format "macro %s %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    close $report
}

# Congestion estimate from a global route, which is not kept.
# Nets of over 1000 pins (clocks, scan enable and resets before their trees) are left out: their Steiner trees
# take minutes and are rebuilt later. Five rip-up rounds bound the time; the overflow left is the estimate.
proc write_route_estimate {name} {
    source $::flow_root/fastroute.tcl
    utl::teeStringBegin
    global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 5 \
        -congestion_report_file $::report_dir/${name}_congestion.rpt
    set route_log [utl::teeStringEnd]
    set start [string first "Final congestion report" $route_log]
    if {$start < 0} {
        error "global route printed no congestion report"
    }
    set report [open $::report_dir/${name}_route.txt w]
    puts $report "# Global-route estimate, stage $name, nets of over 1000 pins left out"
    puts $report [string trim [string range $route_log $start [string first "\n\n" $route_log $start]]]
    close $report
}

# Layout picture; the supply nets hide the cells once they are placed
proc write_picture {name {show_supplies 0} {um_per_pixel 2}} {
    if {[info commands save_image] eq "" || ![ord::openroad_gui_compiled]} {
        error "save_image is not available: no layout picture for $name"
    }
    set options {}
    if {!$show_supplies} {
        set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
    }
    save_image -resolution $um_per_pixel {*}$options $::report_dir/$name.png
    if {![file exists $::report_dir/$name.png] || [file size $::report_dir/$name.png] < 5000} {
        error "layout picture $name.png was not written"
    }
}

# Remove repair's chains of rebuffer cells
# repair_timing strings up to 35 sg13g2_buf_1 cells on one path of a critical net, and each after the
# first adds only delay (0.2 ns of worst slack at placement, 3.4 ns on one CORDIC path after the tree).
# The list must not be empty: remove_buffers without names strips every buffer, the trees included.
proc remove_rebuffer_chains {} {
    set chained_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained_buffers [$inst getName]
        }
    }
    puts "[llength $chained_buffers] chained rebuffer cells removed"
    if {[llength $chained_buffers]} {
        remove_buffers {*}$chained_buffers
    }
}

# Parasitics as sign-off extracts them: the kit's OpenRCX rules with the cut resistances of its extraction
# set-up, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. Writes PREFIX.spef
# (nominal), PREFIX_slow.spef and PREFIX_fast.spef, and reads each into its corner.
# Extraction drops the router's patches from the database: write the database first, and don't write it
# again in the same session.
proc extract_corners {prefix} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF" ${prefix}_$corner.spef}]} {
            error "extract_corners: ${prefix}_$corner.spef has no scaled capacitance unit"
        }
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Split nodes {term x y} by location into groups of at most size: halve the longer side at a count that
# keeps every group but the last full
proc location_groups {nodes size} {
    set count [llength $nodes]
    if {$count <= $size} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $nodes]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups / 2) * $size}]
    return [concat [location_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [location_groups [lrange $sorted $first end] $size]]
}

# Split every clock-tree net whose buffer drives more than limit sinks. The sinks are grouped by location.
# Two groups: the second gets a copy of the buffer, fed from the buffer's own input. More groups: every group
# gets a copy, fed from the original buffer, which then drives the copies alone. R6 fed four copies from the
# despreader's clock gate (sg13g2_slgcp_1) and read 0.791 ns of slew at their inputs; one more buffer level
# keeps the gate's load to one buffer. Run at the tree stage, ahead of repair, so that timing sees the level.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set nodes {}
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "INPUT"} {
                lassign [$term getAvgXY] ok x y
                lappend nodes [list $term $x $y]
            }
        }
        if {[llength $nodes] <= $limit} continue
        set groups [location_groups $nodes $limit]
        if {[llength $groups] <= 2} {
            set copied [lrange $groups 1 end]
            set feed [[$buffer findITerm A] getNet]
        } else {
            set copied $groups
            set feed $net
        }
        set index 0
        foreach group $copied {
            incr index
            set name "[$buffer getName]_split$index"
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
            $copy_net setSigType CLOCK
            set sum_x 0
            set sum_y 0
            foreach node $group {
                lassign $node term x y
                $term disconnect
                $term connect $copy_net
                incr sum_x $x
                incr sum_y $y
            }
            [$copy findITerm A] connect $feed
            [$copy findITerm X] connect $copy_net
            $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
        }
        puts "split_clock_fanout: [$net getName] of [llength $nodes] sinks into [llength $groups] nets,\
            [expr {[llength $groups] <= 2 ? "copy beside the buffer" : "one level below the buffer"}]"
        incr split
    }
    return $split
}

# SRAM pin report: for every SRAM signal pin that a gate drives or loads (clock and tie-held pins aside), the
# half-perimeter of its net, the loads of an output net (antenna cells aside) and the pin's slew. A pin fails
# over 50 um of net (about 9 fF of wire against the macro's 64 fF; legalisation moves the buffers up to 40 um
# along the crowded pin edges), an output with more than one load, or a slew over the macro's 0.595 ns (its
# Liberty's max_transition on data, address and enable pins). Returns the count of failing pins.
proc write_sram_pin_report {name} {
    set max_length 50.0
    set max_slew 0.595
    set report [open $::report_dir/${name}_sram_pins.txt w]
    puts $report "# SRAM signal pins, stage $name: net half-perimeter (um), loads of output nets, slew (ns, worst corner)"
    puts $report [format "%-60s %-6s %8s %5s %7s %s" pin dir net_um loads slew status]
    set checked 0
    set failing 0
    foreach macro [macro_instances] {
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set pin_name [[$term getMTerm] getName]
            if {[string match *_CLK $pin_name]} continue
            set driver [net_driver $net]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            set xs {}
            set ys {}
            set loads 0
            foreach other [$net getITerms] {
                if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} continue
                lassign [$other getAvgXY] ok x y
                lappend xs $x
                lappend ys $y
                if {$other ne $term} {
                    incr loads
                }
            }
            set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
            set slew [get_property [get_pins "[$macro getName]/$pin_name"] slew_max]
            if {$slew eq ""} {
                error "write_sram_pin_report: no slew at [$macro getName]/$pin_name"
            }
            set direction [string tolower [$term getIoType]]
            set status ok
            if {$length > $max_length || $slew > $max_slew || ($direction eq "output" && $loads != 1)} {
                set status FAIL
                incr failing
            }
            puts $report [format "%-60s %-6s %8.1f %5d %7.3f %s" "[$macro getName]/$pin_name" $direction $length $loads $slew $status]
            incr checked
        }
    }
    puts $report "checked $checked pins, $failing failing"
    close $report
    puts "sram pins: $checked checked, $failing failing ($::report_dir/${name}_sram_pins.txt)"
    if {$checked == 0} {
        error "write_sram_pin_report: no SRAM signal pin found"
    }
    return $failing
}

# Repair targets of every stage
# Kept out of repair: the clock gates, the bus keeper, the flip-flop that the kit's flow bars, and buf_1.
# R2's worst path had four buf_1 repeaters at 0.34 to 0.45 ns each and one driving 258 fF at 1.6 ns.
# Slew is held to 0.6 ns (Liberty allows 2.5): R2's slowest stages ran at 0.5 to 1.6 ns of input slew, and
# the SRAMs' data, address and enable pins allow 0.595 ns.
# Long wires are cut every 400 um whatever their slew: the delay calculation on estimates doesn't degrade slew
# along a wire, so a buf_16 drove 3.2 mm of u_cfg_if's access address at a pin slew of 0.1 ns and 1.6 ns of
# wire delay (R4 placement, -1.15 ns after the tree). At 2.07 ohm/um and 0.18 fF/um a 400 um segment
# has 0.83 kohm and 72 fF, about 30 ps of Elmore delay.
set ::repair_max_wire_length 400
# The ECO on the routed database repairs to Liberty's limits alone (set_repair_targets liberty), so that it
# changes only what sign-off would fail.
proc set_repair_targets {{slew 0.6}} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
    if {$slew ne "liberty"} {
        set_max_transition $slew [current_design]
    }
}
