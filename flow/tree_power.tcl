# Netlist and estimated parasitics of the clock-tree database, for make power-tree
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The tree stage's own wire values, so that the figures are those the stage was judged by
set_wire_estimates
set_wire_rc -signal -resistance 3.8e-3 -capacitance 1.85e-4
set_wire_rc -clock -resistance 0.92e-3 -capacitance 1.56e-4
set_propagated_clock [all_clocks]

# One file a corner, named after it; the power check reads the slow one at unit capacitance
estimate_parasitics -placement -spef_file $::env(TREE_POWER_OUT).spef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(TREE_POWER_OUT).v
