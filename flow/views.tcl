# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set odb $::env(FLOW_VIEWS_ODB)
set step $::env(FLOW_VIEWS_STEP)
set view_dir $flow_build/views
file mkdir $view_dir
if {![file exists $odb]} {
    error "views: no database $odb"
}

# Kit corner names, as sign-off and the Liberty files give them
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Parasitics: the corner's SPEF where one is given, else the placement estimate
proc read_parasitics {} {
    set spef [env_or FLOW_VIEWS_SPEF ""]
    if {$spef ne ""} {
        read_spef $spef
        return "extracted, $spef"
    }
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement (estimate_parasitics -placement), no routed SPEF given"
}

# Read the functional or shift SDC on the built tree, test inputs held as the mode says
proc read_mode_sdc {mode} {
    set ::clock_tree_built 1
    read_sdc $::flow_root/stc_$mode.sdc
    puts "views: read stc_$mode.sdc with clock_tree_built 1"
}

proc add_header {path lines} {
    set handle [open $path r]
    set body [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle "/*"
    foreach line $lines {
        puts $handle " * $line"
    }
    puts $handle " */"
    puts -nonewline $handle $body
    close $handle
}

switch $step {
    netlist {
        # Abstract and netlists need no timing: the slow corner's Liberty only gives the cell functions
        read_corners slow
        read_db $odb

        # Write the abstract with every used routing layer blocked over the core
        write_abstract_lef -bloat_occupied_layers $view_dir/stc.lef
        puts "views: wrote $view_dir/stc.lef"

        # Find physical-only masters: fill and decap cells have no signal pin
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal_pins 0
                foreach term [$master getMTerms] {
                    if {[$term getSigType] ni {POWER GROUND}} {
                        incr signal_pins
                    }
                }
                if {!$signal_pins} {
                    lappend physical_only [$master getName]
                }
            }
        }

        # Write the logic netlist without them, and the power-aware one with every cell and supply pin
        write_verilog -remove_cells $physical_only $view_dir/stc.v
        write_verilog -include_pwr_gnd $view_dir/stc_pg.v
        puts "views: wrote $view_dir/stc.v and $view_dir/stc_pg.v ([llength $physical_only] physical-only masters left out of stc.v)"
    }

    sdc {
        set mode [env_or FLOW_VIEWS_MODE func]
        read_corners slow
        read_db $odb

        # Parasitics before the SDC, whose reference registers come from the clock arrivals, and again
        # after it, since a load set later is timed wrongly until they are read again
        read_parasitics
        read_mode_sdc $mode
        read_parasitics

        # Write the constraints as resolved on this tree: port delays name their reference register
        write_sdc -no_timestamp $view_dir/stc_$mode.sdc
        puts "views: wrote $view_dir/stc_$mode.sdc"
    }

    liberty {
        # One corner in the session: with several loaded, the fast model gets the slow clock-to-output
        set corner [env_or FLOW_VIEWS_CORNER slow]
        set corner_name [dict get $corner_names $corner]
        read_corners $corner
        read_db $odb
        read_parasitics

        # Leave the clock ports undriven: write_timing_model adds a clock port's driver delay to every arc
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {
            set clock_ports {}
            foreach clock [all_clocks] {
                foreach source [get_property $clock sources] {
                    lappend clock_ports [get_full_name $source]
                }
            }
            set ports {}
            foreach port [lindex $args end] {
                if {[get_full_name $port] ni $clock_ports} {
                    lappend ports $port
                }
            }
            if {[llength $ports]} {
                sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
            }
        }
        read_mode_sdc func
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell
        set parasitics [read_parasitics]

        set path $view_dir/stc_$corner_name.lib
        write_timing_model -library_name stc_$corner_name -cell_name stc $path
        add_header $path [list \
            "stc timing model, corner $corner_name, functional mode (scan_en = test_mode = 0)." \
            "Written by flow/views.tcl (write_timing_model) from [file tail $odb]." \
            "Parasitics: $parasitics." \
            "Clock ports carry no driver, so no port driver delay is counted into the arcs." \
            "Cell Liberty: [join [lmap library [dict get $corner_libraries $corner] {file tail $library}] {, }]."]
        puts "views: wrote $path ($parasitics)"
    }

    spef {
        read_corners slow
        read_db $odb

        # Refuse a database without detailed routing: every connected signal net needs wires
        set block [ord::get_db_block]
        set connected 0
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            incr connected
            if {[$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        if {$unrouted} {
            error "views: SPEF needs a routed database: $unrouted of $connected connected signal nets in [file tail $odb] have no wires"
        }

        # Extract with the platform's OpenRCX rules, which hold one process corner
        set rules $platform_dir/IHP_rcx_patterns.rules
        if {![file exists $rules]} {
            error "views: no extraction rules at $rules"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $view_dir/stc.spef
        puts "views: wrote $view_dir/stc.spef ($connected signal nets, rules [file tail $rules])"
    }

    default {
        error "views: unknown step $step (netlist, sdc, liberty or spef)"
    }
}
