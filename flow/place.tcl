# Placement stage

source [file join [file dirname [info script]] common.tcl]

# Placement is timed at the slow corner alone, where setup, slew and capacitance bind.
# Hold is repaired after the clock tree, at both corners.
read_stage $flow_build/3_scan.odb slow
set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    puts [format "place: %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# Repair targets (common.tcl); capacitance and fanout from Liberty (0.3 pF, 8); each with a 10% margin
set_repair_targets
set repair_margin 10

# Port buffers
buffer_ports

# Register-port core side beside the register file
# The port's pins and clk_cfg registers are on the east edge, but its clk_core registers (address, write
# data, valid, read data) meet u_regs in one core clock, and the register file sits in the front end. Placed
# at the east, the read went 4141 um to 480 um and back to 3738 um in one clock (R4: -1.15 ns after the tree).
# The clk_cfg side crosses over to them under the one-period crossing limit, with 2 core clocks of held data.
# The detailed placer keeps every other cell out of a region, so the region is a square just large enough for
# these cells at 50% density, centred on the register file's registers (median, from the scan stage).
set regs_x {}
set regs_y {}
foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend regs_x $x
        lappend regs_y $y
    }
}
set centre_x [lindex [lsort -integer $regs_x] [expr {[llength $regs_x] / 2}]]
set centre_y [lindex [lsort -integer $regs_y] [expr {[llength $regs_y] / 2}]]
set cfg_cells {}
set cfg_area 0.0
foreach inst [$block getInsts] {
    if {![string match u_cfg_if.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {[clock_domain $inst] ne "clk_core/0"} continue
    lappend cfg_cells $inst
    set master [$inst getMaster]
    set cfg_area [expr {$cfg_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set half_side [dbu [expr {ceil(sqrt($cfg_area / 0.5) / 3.78) * 3.78 / 2.0}]]
set cfg_region [odb::dbRegion_create $block cfg_core_side]
odb::dbBox_create $cfg_region [expr {$centre_x - $half_side}] [expr {$centre_y - $half_side}] \
    [expr {$centre_x + $half_side}] [expr {$centre_y + $half_side}]
$cfg_region setRegionType INCLUSIVE
set cfg_group [odb::dbGroup_create $cfg_region cfg_core_side]
foreach inst $cfg_cells {
    $cfg_group addInst $inst
}
puts [format "place: %d register-port clk_core cells (%.0f um2) in a %.1f um square at %.1f %.1f um" \
    [llength $cfg_cells] $cfg_area [um [expr {2 * $half_side}]] [um $centre_x] [um $centre_y]]

# Reset and scan-enable trees, from the scan stage's positions, so that the placer moves their buffers
# with the registers that they drive
source $flow_root/fanout_trees.tcl
step_done "fanout trees"

# Timing-driven global placement with the chains, from the scan stage's positions.
# The placer's own repair_design is kept: it buffers the other nets beyond the fanout limit.
# The trees are held through it (see fanout_trees.tcl).
global_placement -skip_initial_place -timing_driven -density $::env(FLOW_PLACE_DENSITY)
set_tree_dont_touch 0
step_done "global placement"

# Buffers at the SRAM pin edges, so that every SRAM pin sees a short net
source $flow_root/sram_pins.tcl
detailed_placement
step_done "SRAM pin buffers"

# Register cloning in the rotation engines and MACs, from the placed timing
source $flow_root/clone.tcl

# Electrical repair: slew, capacitance, fanout
estimate_parasitics -placement
repair_design -max_wire_length $::repair_max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
global_connect
detailed_placement
step_done "repair_design"

# Setup repair at the slow corner
# FLOW_REPAIR_PASSES bounds the passes on each endpoint, and 3,000 iterations bound the whole,
# about 15 minutes at 115,000 cells.
estimate_parasitics -placement
repair_timing -setup -max_passes $::env(FLOW_REPAIR_PASSES) -max_iterations 3000 -verbose
step_done "repair_timing"

# Remove repair's chains of rebuffer cells (see common.tcl)
remove_rebuffer_chains
global_connect

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
step_done "detailed placement"

# Clone table after repair and legalisation
write_register_clone_report

# Every SRAM pin on a short net: the check fails the stage
estimate_parasitics -placement
if {[write_sram_pin_report 4_place]} {
    error "place: SRAM pins fail the pin-edge check (reports/4_place_sram_pins.txt)"
}

write_stage 4_place
write_picture 4_place

# Reports
write_summary 4_place
write_route_estimate 4_place
step_done "reports"
