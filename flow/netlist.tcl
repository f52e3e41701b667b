# Gate netlist of a stage database

source [file join [file dirname [info script]] common.tcl]
set odb $::env(FLOW_NETLIST_ODB)
set netlist $::env(FLOW_NETLIST_OUT)

read_corners slow
read_db $odb

# Leave out cells without function: fill, decap, antenna diodes
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] || [string match sg13g2_antenna* $master]} {
        lappend physical $master
    }
}
puts "netlist: leaving out [llength $physical] physical-only masters {$physical}"

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist"
