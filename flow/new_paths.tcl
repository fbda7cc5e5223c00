# Slack of every path through the logic of an ECO, at the slow corner (setup) and the fast
# corner (hold) in mode func, from the final database and the views' parasitics of the
# changed layout, one corner a session
source [file join [file dirname [info script]] common.tcl]

set corner $::env(PATH_CORNER)
set views $::env(PATH_VIEWS)
set kind [expr {$corner eq "slow" ? "max" : "min"}]
define_corners $corner
read_liberty -corner $corner $cell_libs($corner)
foreach master $macro_masters {
  read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${master}_$macro_suffix($corner).lib
}
read_db $::env(PATH_DB)
read_spef -corner $corner $views/ddm_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/ddm_func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The new registers and the map output bits that the ECO changed
set registers {
  u_sequencer.settings_written$_DFF_PN0_
  u_sequencer.block_mixed$_DFF_PN0_
  u_sequencer.finished_mixed$_DFFE_PN0P_
  u_sequencer.pass_header_settings\[3\]$_DFF_PN0_
  u_map.pending_settings\[3\]$_DFF_P_
  u_map.active_settings\[3\]$_DFF_P_
}
set outputs {
  u_map.map_data\[0\]$_DFFE_PP_ u_map.map_data\[3\]$_DFFE_PP_
  u_map.skid_data\[0\]$_DFF_P_ u_map.skid_data\[3\]$_DFF_P_
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  set path [lindex $paths 0]
  return [format "%+.3f ns from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

foreach name $registers {
  set cell [get_cells $name]
  puts [format "new path %-5s %-48s D   %s" $corner $name [worst -path_delay $kind -to [get_pins $name/D]]]
  puts [format "new path %-5s %-48s SCD %s" $corner $name [worst -path_delay $kind -to [get_pins $name/SCD]]]
  puts [format "new path %-5s %-48s Q   %s" $corner $name [worst -path_delay $kind -from [get_pins $name/CLK]]]
}
foreach name $outputs {
  puts [format "new path %-5s %-48s D   %s" $corner $name [worst -path_delay $kind -to [get_pins $name/D]]]
}
