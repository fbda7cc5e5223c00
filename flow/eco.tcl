source [file join [file dirname [info script]] common.tcl]

# Timing ECO on the routed block, a stage of the flow between detailed routing and the
# finish: the extracted parasitics replace the estimates, and the repairs are routed by an
# incremental detailed route of the touched nets only.
read_libraries
read_db $flow_build/5_route.odb
set_wire_estimates

# Estimates for the changed nets, scaled to the routed block as in the clock tree stage
set_wire_rc -signal -resistance 3.8e-3 -capacitance 1.85e-4
set_wire_rc -clock -resistance 0.92e-3 -capacitance 1.56e-4
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Parasitics of the routed layout, one file a corner, extracted as for the views
# (flow/parasitics.tcl) in a session of their own (ECO_SESSION=extract), because the
# extraction rewrites the wires in the database, which the detailed router then refuses
# (DRT-1010). ECO_SPEF_DIR reads sign-off's parasitics folder instead, whose files are
# named after the full corners.
if {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION) eq "extract"} {
  source $flow_dir/parasitics.tcl
  write_corner_spefs $flow_build/eco
  exit
}
foreach corner $corners {
  if {[info exists ::env(ECO_SPEF_DIR)]} {
    read_spef -corner $corner [lindex [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef] 0]
  } else {
    read_spef -corner $corner $flow_build/eco_$corner.spef
  }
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

global_route -start_incremental

# Clock pins
# An ungated port flop more than 0.45 ns from the mean clock arrival at the slow corner moves
# to the ungated tree net within 300 um whose arrival is nearest the mean, and a flop clock
# pin with a slow edge gets a larger driver. Sign-off allows port flops 0.5 ns from the
# mean and clock pins 150 ps at typical.
source $flow_dir/clock_report.tcl
source $flow_dir/clock_place.tcl
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm X] getNet]
    if {$next ne "NULL"} { lappend found {*}[tree_nets $next] }
  }
  return $found
}
proc middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set times {}
foreach cell [flop_cells] { lappend times [clock_arrival [clock_pin_of $cell] slow] }
set average [mean $times]
set tree {}
foreach net [lrange [tree_nets [$block findNet clk]] 1 end] {
  set driver [$net getFirstOutput]
  set at [clock_arrival [get_pins [[$driver getInst] getName]/X] slow]
  if {$at ne ""} { dict set tree [$net getName] [list $net [middle [$driver getBBox]] $at] }
}
set moved 0
foreach cell [port_flops] {
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {![dict exists $tree [[$iterm getNet] getName]]} continue
  if {abs([clock_arrival [clock_pin_of $cell] slow] - $average) < 0.45} continue
  lassign [middle [$iterm getBBox]] x y
  set chosen {}
  set score 1e9
  dict for {name entry} $tree {
    lassign $entry net place at
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
    if {$loads > 7 || $distance > 300} continue
    set off [expr {abs($at + 0.1 - $average)}]
    if {$off < $score} {
      set score $off
      set chosen $net
    }
  }
  if {$chosen eq ""} continue
  $iterm disconnect
  $iterm connect $chosen
  incr moved
}
# A leaf net with a flop clock pin at 0.17 ns or more at the slow corner is rebuilt: its sinks
# are grouped within 150 um, each group over 100 um from the driver gets a buffer of its own
# beside it, and the driver becomes an sg13g2_buf_16 for the group near it. Both causes
# occur in run 09: a long wire (156 ps typical at a flop 280 um from an sg13g2_buf_16) and
# a weak driver (0.18 ns at an sg13g2_buf_4), and a larger driver alone does not help the
# first. Since the tree stage splits leaf nets across the macros and sizes leaves to 0.145 ns,
# this rule should find nothing, and it stays as a safety net.
set large_master [[ord::get_db] findMaster sg13g2_buf_16]
set slow_nets [dict create]
foreach cell [flop_cells] {
  if {[get_property [clock_pin_of $cell] slew_max] < 0.17} continue
  set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  dict set slow_nets [$net getName] $net
}
set split 0
foreach name [lsort [dict keys $slow_nets]] {
  set net [dict get $slow_nets $name]
  set driver [$net getFirstOutput]
  lassign [middle [$driver getBBox]] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  [$driver getInst] swapMaster $large_master
  foreach group [split_sinks $sinks [expr {150 * $dbu}]] {
    set pins {}
    set x 0
    set y 0
    foreach iterm $group {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [middle [$iterm getBBox]] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) < 100 * $dbu} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_leaf -net_name clock_leaf_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr split
  }
}
puts "eco: $moved port flops moved on the clock tree, [dict size $slow_nets] leaf nets with a slow edge, $split leaf buffers added"

# SRAM read data
# A read-data net within a tenth of the macro's 64 fF limit gets a buffer beside the pin. The
# repairs below cannot buffer a net whose parasitics come from a file.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} continue
    if {[expr {$high eq "" ? $low : $high}] < 0.058} continue
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -buffer_name read_buffer \
      -net_name read_buffer_net -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
      [expr {[$box yMax] / double([$block getDbUnitsPerMicron]) + $macro_halo + 2.0}]]
    incr buffered
  }
}
puts "eco: $buffered read-data nets buffered"

# Repair
# With these parasitics repair_design can only resize, which serves for the scan_en and
# test_mode trees, free here because repair_design skips constant nets.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin 0.02 -skip_gate_cloning
source $flow_dir/scan_hold.tcl
repair_hold 0.05 ""
report_timing_summary "after repair"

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
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $flow_build/eco_drc.rpt -verbose 1
}

check_placement -verbose
global_connect
set handle [open $flow_build/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $markers router markers, [check_antennas] nets with antenna violations"
write_db $flow_build/5_eco.odb
