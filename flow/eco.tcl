source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_build/6_final.odb
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Parasitics of the final layout, one file a corner (views, or sign-off's own with ECO_SPEF_DIR)
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "$flow_build/views"}]
foreach corner $corners {
  set path $spef_dir/$corner.spef
  if {![file exists $path]} { set path $spef_dir/ddm_$corner.spef }
  read_spef -corner $corner $path
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc report_timing_summary {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}
report_timing_summary "before the ECO"

# Connections of every signal net, to find the nets that the repair touches
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$box xMin],[$box yMin]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

remove_fillers
set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] [[$inst getMaster] getName] }
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# Wires of the touched nets go, and those nets are routed again
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $flow_build/eco_drc.rpt -verbose 1

# Antennas on the rerouted nets
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc $flow_build/eco_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
