# Flop clock-pin slews at the slow corner, for scripts/clock_slew_report.py: estimated on the
# tree-stage database with the tree stage's wire settings (flow/cts.tcl), or routed on the
# detailed-route database with the parasitics that the ECO extracts before it changes anything.
# One line a flop: name, slew (ns), clock net, driver cell, driver-to-pin distance (um).
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

read_libraries
set mode $::env(SLEW_MODE)
if {$mode eq "estimated"} {
  read_db $::env(SLEW_DB)
  read_sdc $::env(SLEW_SDC)
  set_wire_estimates
  # the tree stage's own wire settings, taken from its script so that the two cannot part
  set handle [open $flow_dir/cts.tcl]
  set settings [regexp -all -inline -line {^set_wire_rc -(?:signal|clock) -resistance .*$} [read $handle]]
  close $handle
  if {[llength $settings] != 2} { error "clock slew report: flow/cts.tcl has [llength $settings] set_wire_rc lines, 2 expected" }
  foreach line $settings {
    puts "clock slew report: $line"
    eval $line
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {$mode eq "routed"} {
  read_db $::env(SLEW_DB)
  read_spef -corner slow $::env(SLEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SLEW_SDC)
} else {
  error "clock slew report: no mode $mode"
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set handle [open $::env(SLEW_OUT) w]
foreach cell [flop_cells] {
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "clock slew report: [get_full_name $cell] has no clock driver" }
  set driver_box [$driver getBBox]
  set pin_box [$iterm getBBox]
  set distance [expr {(abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])) / double($dbu)}]
  # the larger of the two corners, which is the slow one (the fast corner is faster still
  # with its estimate, and has no parasitics in the routed mode)
  set slew [get_property [clock_pin_of $cell] slew_max]
  puts $handle [format "%s %.4f %s %s %.0f" [get_full_name $cell] $slew [$net getName] \
    [[[$driver getInst] getMaster] getName] $distance]
}
close $handle
puts "clock slew report: [llength [flop_cells]] flops, $mode"
