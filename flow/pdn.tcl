source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_build/2_floorplan.odb

# Supplies; the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the TopMetal1 straps as the block's supply pins and no ring
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps lie between the rails, a row apart, so that the via stacks from the
# rails up to TopMetal1 pass beside them.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 1.58 -pitch 75.6 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids, Metal5 across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 12.6
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $flow_build/2_pdn.odb
