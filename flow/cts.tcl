source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

read_libraries
read_db $flow_build/3_place.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire estimates
# Against the extracted slow corner of a routed run, the kit's values gave signal nets about
# half their resistance (vias, and detours round the macro tiers) and clock nets a fifth too
# little capacitance. Scaled here so that repair and the macro taps see the routed block.
set_wire_rc -signal -resistance 3.8e-3 -capacitance 1.85e-4
set_wire_rc -clock -resistance 0.92e-3 -capacitance 1.56e-4

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

proc count_masters {name} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { incr count }
  }
  return $count
}
set gate_count [count_masters sg13g2_slgcp_1]

# Macro clock pins
# The tree builder would put the macros on a tree of their own, balanced with the flops.
# They are taken off the clock net here and hung on early points of the register tree below.
set clock_net [$block findNet clk]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach iterm [macro_clock_pins $inst] {
    if {[$iterm getNet] ne $clock_net} { error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on clk" }
    $iterm disconnect
  }
}

# Register tree
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets
puts "time: clock tree [expr {[clock seconds] - $start}] s"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the tree above the clock gates, each with its driver
proc ungated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    lappend found [list $next $output]
    lappend found {*}[ungated_nets $next]
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} { incr count }
  }
  return $count
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro taps
# Each macro gets a buffer just past its pin halo, fed from the ungated net whose arrival puts
# the macro clock the advance ahead of the mean of its interface flops at the slow corner.
# The first guess allows 0.15 ns for the buffer and 0.3 ps/um for the wire to it, and every
# later round shifts the guess by the error just measured.
set advance 1.0
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set tree {}
foreach entry [ungated_nets $clock_net] {
  lassign $entry net driver
  set at [clock_arrival [get_pins [[$driver getInst] getName]/X] slow]
  if {$at ne ""} { lappend tree [list $net $driver $at] }
}
set targets {}
foreach inst $macros {
  set times {}
  foreach cell [interface_flops $inst] { lappend times [clock_arrival [clock_pin_of $cell] slow] }
  dict set targets [$inst getName] [expr {[mean $times] - $advance}]
}

foreach inst $macros {
  set name [$inst getName]
  set target [dict get $targets $name]
  set pins [macro_clock_pins $inst]
  set x 0
  foreach iterm $pins { incr x [lindex [center_of $iterm] 0] }
  set x [expr {$x / [llength $pins]}]
  set y [expr {[[$inst getBBox] yMax] + round(($macro_halo + 2.0) * $dbu)}]

  set buffer [odb::dbInst_create $block $tap_master ${name}_clock_tap]
  $buffer setLocation [expr {$x - [$tap_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins { $iterm connect $net }
  set input [$buffer findITerm A]
  set pin [get_pins $name/[[[lindex $pins 0] getMTerm] getName]]

  set offset 0.0
  set best {}
  for {set round 0} {$round < 5} {incr round} {
    $input disconnect
    set chosen {}
    set score 1e9
    foreach entry $tree {
      lassign $entry candidate driver at
      if {[load_count $candidate] > 7} continue
      lassign [center_of $driver] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$distance > 1200} continue
      set guess [expr {$at + 0.15 + 0.0003 * $distance + $offset}]
      if {abs($guess - $target) < $score} {
        set score [expr {abs($guess - $target)}]
        set chosen $candidate
      }
    }
    if {$chosen eq ""} { error "cts: no tree net within 1200 um of $name" }
    $input connect $chosen
    estimate_parasitics -placement
    set error [expr {[clock_arrival $pin slow] - $target}]
    puts [format "tap: %s round %d on %s, advance %.3f ns" $name $round [$chosen getName] [expr {$advance - $error}]]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} { set best [list $error $chosen] }
    if {abs($error) < 0.05} break
    set offset [expr {$offset + $error}]
  }
  $input disconnect
  $input connect [lindex $best 1]
}
global_connect

# Timing with the tree
# The constraints are read again so that the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement
write_db $flow_build/4_1_tree.odb
write_clock_report $flow_build/clock_tree.rpt $corners
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew and load of the data nets with the scaled wires
repair_design

# Repair at both corners
# Hold is repaired with scan_en free, so that the shift path from each flop to the next in
# its chain is repaired too. test_mode stays held, because releasing it would add removal
# checks from the port that no mode has.
set scan_enable [get_ports scan_en]
proc repair_both {} {
  global scan_enable
  set start [clock seconds]
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
  puts "time: setup repair [expr {[clock seconds] - $start}] s"
  set start [clock seconds]
  unset_case_analysis $scan_enable
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 $scan_enable
  puts "time: hold repair [expr {[clock seconds] - $start}] s"
}
repair_both

# Rebuffer chains
# Setup repair strings buffers (rebuffer*) one after another on side paths, and after hold
# repair some of these chains sit on the worst paths. We take every chain out and repair once
# more. remove_buffers with an empty list would strip every buffer, the clock tree included.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set linked [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set linked 1 }
  }
  if {$linked} { lappend chained [$inst getName] }
}
puts "cts: [llength $chained] buffers in rebuffer chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_both
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

if {[count_masters sg13g2_slgcp_1] != $gate_count} {
  error "cts: [count_masters sg13g2_slgcp_1] clock gates left of $gate_count"
}
write_db $flow_build/4_cts.odb

write_clock_report $flow_build/clock_cts.rpt $corners
report_worst_slack -max
report_worst_slack -min
report_tns
