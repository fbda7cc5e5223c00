source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Cells that repair may not choose
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}

# Global placement
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : 0}]
set start [clock seconds]
if {$timing_driven} {
  global_placement -density $place_density -timing_driven -routability_driven
} else {
  global_placement -density $place_density -routability_driven
}
puts "time: global placement [expr {[clock seconds] - $start}] s, timing driven $timing_driven"
write_db $flow_build/3_1_global.odb

# Scan chains, stitched by location
if {[info exists ::env(STITCH_SCAN)] && $::env(STITCH_SCAN)} {
  source $flow_dir/scan_stitch.tcl
}

# Shared ties and spare cells, after stitching and ahead of repair, so that legalisation
# packs the area of the removed ties
file delete $flow_build/ties.rpt
source $flow_dir/ties.tcl
source $flow_dir/spares.tcl

# Port buffers and electrical repair. The test pins are released from their case analysis
# meanwhile: buffer_ports and repair_design skip constant nets, and scan_en and test_mode
# fan out to every flop and clock gate in the test modes.
set start [clock seconds]
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_pins
global_connect
puts "time: repair [expr {[clock seconds] - $start}] s"

# Detailed placement
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "time: detailed placement [expr {[clock seconds] - $start}] s"
write_db $flow_build/3_place.odb
write_def $flow_build/3_place.def
tie_report "placed" $flow_build/ties.rpt

# Timing at the slow corner, functional mode
estimate_parasitics -placement
source $flow_dir/report.tcl
