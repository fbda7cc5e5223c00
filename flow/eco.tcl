source [file join [file dirname [info script]] common.tcl]

# Timing ECO on the routed block, a stage of the flow between detailed routing and the
# finish: the extracted parasitics replace the estimates, and the repairs are routed by an
# incremental detailed route of the touched nets only. A level may ask for more rounds
# (ECO_ROUNDS in flow/backend.mk), each of which repeats the stage on the previous round's
# database with an extraction of its own. ECO_INPUT and ECO_OUTPUT name the databases of a
# round, and ECO_PREFIX (eco for the first) its files and the names of the cells it adds.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco.odb"}]
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
read_libraries
read_db $flow_build/$eco_input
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
  write_corner_spefs $flow_build/$eco_prefix
  exit
}
foreach corner $corners {
  if {[info exists ::env(ECO_SPEF_DIR)]} {
    read_spef -corner $corner [lindex [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef] 0]
  } else {
    read_spef -corner $corner $flow_build/${eco_prefix}_$corner.spef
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
# Every round after the first changes clocks only, and aims at 0.05 ns of slack instead of 0. A resized cell
# has its nets routed again, and in ddm256 the estimates of those nets read up to 0.3 ns better
# than their routed wires on the twiddle paths that cross the sample ring, while a later or
# earlier clock touches only clock nets and its own delay cell.
set clock_round [expr {$eco_prefix ne "eco"}]
set target [expr {$clock_round ? 0.05 : 0.0}]
if {!$clock_round} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design
  set_case_analysis 0 $test_pins
  repair_timing -setup -setup_margin 0.02 -skip_gate_cloning
}

# Useful skew
# A flop that still misses setup after the repair, and whose own paths have slack to spare,
# takes its clock through a delay cell of its own, so that it captures later. In ddm256's run
# 29 a product register of FFT stage 2's twiddle missed by 0.25 ns at sign-off: its data came
# from across the sample ring, and its clock arrived 0.70 ns before the launch clock, while
# its own paths had 0.59 ns to spare. Of the three cells the flop takes the one whose smaller
# margin, of the delay over the miss and of the spare over the delay, is the largest, and only
# where that margin is 0.05 ns or more. Port flops keep their clock for the port budgets.
# The delays are those of the tree stage's table (flow/cts.tcl).
set skew_cells {sg13g2_dlygate4sd1_1 0.28 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd3_1 0.66}
set port_cells {}
foreach cell [port_flops] { lappend port_cells [get_full_name $cell] }
set skewed 0
# The failing flops are listed before any edit, since an edit invalidates the path ends
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $target -corner slow] {
  lappend failing [[$end pin] instance]
}
foreach flop $failing {
  set name [get_full_name $flop]
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq "" || $name in $port_cells} continue
  set miss [expr {$target - [get_property [get_pins $name/D] slack_max]}]
  if {$miss <= 0} continue
  set spare [get_property [get_pins $name/Q] slack_max]
  set chosen ""
  set margin 0.05
  foreach {cell cell_delay} $skew_cells {
    set least [expr {min($cell_delay - $miss, $spare - $cell_delay)}]
    if {$least >= $margin} {
      set chosen $cell
      set delay $cell_delay
      set margin $least
    }
  }
  if {$chosen eq ""} continue
  set box [[sta::sta_to_db_inst $flop] getBBox]
  insert_buffer -buffer_cell $chosen -load_pins $clock_pin -buffer_name useful_skew -net_name useful_skew_net \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  puts [format "eco: %s misses the target by %.3f ns with %.3f ns to spare after it, clocked through %s" $name $miss $spare $chosen]
  incr skewed
}
puts "eco: $skewed flops clocked later"
if {$skewed > 0 && !$clock_round} {
  repair_timing -setup -setup_margin 0.02 -skip_gate_cloning
}

# Early launch
# A path that still misses, because its capture flop has too little to spare after it for a
# later clock, gets an earlier launch instead: the launching flop, where its own input paths
# have slack to spare, takes its clock from a net higher up in its own clock tree, one buffer
# at a time, until the gain covers the miss with 0.05 ns over, and never further than its
# input slack allows with 0.1 ns kept, skipping a net whose driver already has 8 loads. It
# takes only a net that a clock buffer drives: a clock gate's output (sg13g2_slgcp_1) drives
# its whole tree, and the new flop's wire there would make every flop below it later. Each
# flop moves once. In
# ddm256 the outputs of FFT stage 2 take their clock 0.8 ns after the product registers of its
# twiddle, and have over 1 ns of input slack. Port flops keep their clock for the port budgets.
set earlier 0
set moved_launch {}
# In passes, since a path's next launching flop takes over once the first is clocked earlier
for {set pass 0} {$pass < 8} {incr pass} {
  set launches {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $target -corner slow] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    lappend launches [list [$start instance] [expr {$target - 1e9 * [$end slack]}]]
  }
  set moved 0
  foreach entry $launches {
    lassign $entry flop miss
    set name [get_full_name $flop]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || $name in $port_cells || $name in $moved_launch} continue
    set spare [get_property [get_pins $name/D] slack_max]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set here [clock_arrival $clock_pin slow]
    set net [$iterm getNet]
    set chosen ""
    while {$here ne ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set up [[[$driver getInst] findITerm A] getNet]
      set up_driver [$up getFirstOutput]
      if {$up_driver eq "NULL" || ![string match sg13g2_buf_* [[[$up_driver getInst] getMaster] getName]]} break
      set at [clock_arrival [get_pins [[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]] slow]
      if {$at eq "" || $spare < $here - $at + 0.1} break
      set net $up
      # a net whose driver already has 8 loads, Liberty's fanout limit, takes no more
      set loads 0
      foreach load [$up getITerms] { if {[$load isInputSignal]} { incr loads } }
      if {$loads >= 8} continue
      set chosen $up
      set gain [expr {$here - $at}]
      if {$gain >= $miss + 0.05} break
    }
    if {$chosen eq ""} continue
    $iterm disconnect
    $iterm connect $chosen
    lappend moved_launch $name
    puts [format "eco: %s launches a path that misses the target by %.3f ns, clocked %.3f ns earlier from %s with %.3f ns of input slack" \
      $name $miss $gain [$chosen getName] $spare]
    incr moved
    incr earlier
  }
  if {$moved == 0} break
}
puts "eco: $earlier flops clocked earlier"
if {$earlier > 0 && !$clock_round} {
  repair_timing -setup -setup_margin 0.02 -skip_gate_cloning
}
source $flow_dir/scan_hold.tcl
repair_hold 0.05 ""
report_timing_summary "after repair"

# Open extractions
# Sign-off reads a net as open where its extracted network leaves a pin apart, which the
# extraction does when the router starts a branch in the middle of another branch of the same
# net (a tie net of ddm in run 29). Routed again, the net took the same shape, so the pins
# apart move to a tie of their own beside the first of them. scripts/spef_opens.py lists
# them from the extraction above, and the flow has no repair for a net with another driver.
set handle [open $flow_build/${eco_prefix}_opens.txt]
set opens [split [string trim [read $handle]] "\n"]
close $handle
proc pin_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for the pin $name" }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
set split_ties 0
foreach line $opens {
  set pins [lassign $line name]
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the database" }
  set driver [$net getFirstOutput]
  set master [[$driver getInst] getMaster]
  if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    error "eco: net $name has an open extraction and is driven by [$master getName], not a tie"
  }
  set tie_name [expr {$eco_prefix eq "eco" ? "open_tie_$split_ties" : "${eco_prefix}_open_tie_$split_ties"}]
  set tie [odb::dbInst_create $block $master $tie_name]
  set tie_net [odb::dbNet_create $block ${tie_name}_net]
  [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
  foreach pin $pins {
    set iterm [pin_iterm $pin]
    $iterm disconnect
    $iterm connect $tie_net
  }

  # beside the first pin, clear of the halo where the pin is on a macro's edge
  set first [pin_iterm [lindex $pins 0]]
  set box [$first getBBox]
  set y [$box yMin]
  if {[[[$first getInst] getMaster] isBlock]} { set y [expr {[$box yMax] + int(($macro_halo + 2.0) * $dbu)}] }
  $tie setLocation [$box xMin] $y
  $tie setPlacementStatus PLACED
  incr split_ties
}
puts "eco: [llength $opens] nets with an open extraction, $split_ties ties added"

# Antenna diodes at the SRAMs (flow/macro_diodes.tcl) for the pins and gates that the edits
# above gave new nets or cells, such as a read buffer
if {$macro_diodes} {
  source $flow_dir/macro_diodes.tcl
  place_macro_diodes ${eco_prefix}_macro_diode
}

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
if {$macro_diodes} { check_macro_diodes }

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
detailed_route -output_drc $flow_build/${eco_prefix}_drc.rpt -verbose 1

# Antennas on the rerouted nets
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $flow_build/${eco_prefix}_drc.rpt -verbose 1
}

check_placement -verbose
global_connect
set handle [open $flow_build/${eco_prefix}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $markers router markers, [check_antennas] nets with antenna violations"
write_db $flow_build/$eco_output
