source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/parasitics.tcl

set session $::env(VIEW_SESSION)
set views $flow_build/views
file mkdir $views
set ::clock_tree_built 1

# Abstract, netlist, functional constraints and parasitics
if {$session eq "layout"} {
  read_libraries
  read_db $flow_build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$top_cell.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$top_cell.v

  dict for {corner file} [write_corner_spefs $views/$top_cell] {
    read_spef -corner $corner $file
  }

  read_sdc constraints/ddm_func.sdc
  write_sdc -no_timestamp $views/${top_cell}_func.sdc
  exit
}

# Shift constraints, in a session of their own because their clock replaces the functional one
if {$session eq "shift"} {
  read_libraries
  read_db $flow_build/6_final.odb
  read_sdc constraints/ddm_shift.sdc
  write_sdc -no_timestamp $views/${top_cell}_shift.sdc
  exit
}

# One corner a session
# With both corners loaded, the fast model would get the slow clock-to-output.
set corner $session
define_corners $corner
read_liberty -corner $corner $cell_libs($corner)
foreach master $macro_masters {
  read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${master}_$macro_suffix($corner).lib
}
read_db $flow_build/6_final.odb
read_spef -corner $corner $views/${top_cell}_$corner.spef

# Timing model
# The model is written from a copy of the constraints without set_driving_cell, which it
# would otherwise count into every arc. The full constraints are read afterwards for the
# reports below.
set handle [open constraints/ddm_func.sdc]
set constraints [read $handle]
close $handle
set handle [open $views/model_func.sdc w]
puts -nonewline $handle [regsub -all -line {^set_driving_cell.*$} $constraints ""]
close $handle
read_sdc $views/model_func.sdc
write_timing_model -library_name ${top_cell}_$corner -cell_name $top_cell $views/${top_cell}_$corner.lib

# Final timing of this corner
read_sdc constraints/ddm_func.sdc
set scene [sta::find_scene $corner]
puts [format "timing final %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
  [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
  [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
set report $flow_build/timing_final_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_clock_report $flow_build/clock_final_$corner.rpt $corner
