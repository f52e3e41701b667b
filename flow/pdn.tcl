# Power grid

# Supply nets; the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains {CORE} -pins {TopMetal1}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to the TopMetal1 straps
set sram_masters {}
foreach inst [macro_instances RM_IHPSG13_*] {
    lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -macro -name sram_grid -cells [lsort -unique $sram_masters] -voltage_domains {CORE} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
