# Timing report of one stage in one mode

source [file join [file dirname [info script]] common.tcl]
source $flow_root/unit_slack.tcl
set stage $::env(FLOW_REPORT_STAGE)
set mode $::env(FLOW_REPORT_MODE)
read_corners slow
read_db $flow_build/$stage.odb
source $platform_dir/setRC.tcl
set_estimate_rc slow
set block [ord::get_db_block]

# Read the mode's constraints, catching names that match nothing.
# From the clock-tree stage (5_*) on, the port budgets count from the built tree.
set ::clock_tree_built [expr {[string index $stage 0] >= 5}]
utl::teeStringBegin
read_sdc $flow_root/stc_$mode.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]

# Wires by placement once the cells are placed (tie cells are placed from the floorplan on)
set placed 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        incr cells
        incr placed [$inst isPlaced]
    }
}
set placed [expr {$placed > $cells / 2}]
if {$placed} {
    estimate_parasitics -placement
}

# Constraint coverage: every output budgeted, every register clocked, no loop left to the timer
utl::teeStringBegin
check_setup -verbose -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]

# Every endpoint timed. Scan inputs are left open until the chains are stitched: they are no endpoints.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
set unconstrained {}
set open_pins 0
foreach line [split $endpoint_log "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set slash [string last "/" $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$term ne "NULL" && [$term getNet] eq "NULL"} {
        incr open_pins
    } else {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    append setup_log "\n[llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 19]]"
    set setup_log [string trim $setup_log]
}

# Every input budgeted but the asynchronous reset, which set_max_delay bounds instead
set asynchronous_inputs {rst_n}
utl::teeStringBegin
check_setup -verbose -no_input_delay
set input_log [utl::teeStringEnd]
set unbudgeted {}
foreach line [split $input_log "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> port] && $port ni $asynchronous_inputs} {
        lappend unbudgeted $port
    }
}
if {[llength $unbudgeted]} {
    append setup_log "\ninputs without set_input_delay: [join $unbudgeted]"
    set setup_log [string trim $setup_log]
}

set path $report_dir/${stage}_$mode.txt
set report [open $path w]
puts $report "# Timing: stage $stage, mode $mode, corner slow_1p08V_125C, [expr {$placed ? {placement parasitics} : {no wires}}]"
puts $report "unmatched_names [llength $unmatched]"
foreach line $unmatched {
    puts $report "  $line"
}
puts $report "check_setup [expr {$setup_log eq {} ? {clean} : {issues}}]"
if {$open_pins} {
    puts $report "open_scan_pins $open_pins (left open until the chains are stitched)"
}
if {$setup_log ne ""} {
    puts $report $setup_log
}
close $report

report_tns >> $path
report_wns >> $path
report_worst_slack -max >> $path
report_worst_slack -min >> $path
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $path
report_checks -path_delay min -group_path_count 1 -digits 3 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
puts "timing report: $path"

# Failing endpoints by unit
write_unit_slack $report_dir/${stage}_${mode}_units.txt "stage $stage, mode $mode, corner slow_1p08V_125C"
puts "unit report: $report_dir/${stage}_${mode}_units.txt"

if {[llength $unmatched] || $setup_log ne ""} {
    puts [join $unmatched "\n"]
    puts $setup_log
    error "report: $stage in $mode has constraints that match nothing or endpoints left unconstrained"
}
