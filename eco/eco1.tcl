source [file join [file dirname [info script]] .. flow common.tcl]

# Release 1.2 on release 1.1's final database, in the metal layers only: six spare flops and
# their logic carry the mixed-settings bit of header 2, and the layout revision is decoded
# into the map output word. No cell is added, moved or resized; spares are renamed after the
# registers and functions that they take on.
set eco_build $::env(ECO_FLOW)
read_libraries
read_db $flow_build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimates for the touched nets, as in the clock tree stage
set_wire_estimates
set_wire_rc -signal -resistance 3.8e-3 -capacitance 1.85e-4
set_wire_rc -clock -resistance 0.92e-3 -capacitance 1.56e-4
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Nets of release 1.1 with wires or vias on Metal5 (Via4 joins Metal4 and Metal5), from its
# DEF. Such a net, once touched, is routed again without them, so every choice below takes
# another net where one lies within 50 um more.
proc high_nets {def} {
  set found {}
  set handle [open $def]
  set in_nets 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} continue
    if {$name ne "" && [regexp {Metal5|Via4_} $line]} { dict set found $name 1 }
  }
  close $handle
  return $found
}

proc fail {message} {
  puts "eco1: STOP $message"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The clock tree also holds delay cells, on the free tree's late and early branches
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# A net's buffer tree: up to the first driver that is not a buffer, then every net below it
# through buffers. Any net of the tree carries the same function.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [pin_net [$driver getInst] A]
  }
}

proc tree_nets {root {kind is_buffer}} {
  set found [list $root]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || ![$kind [$iterm getInst]]} continue
    set next [[[$iterm getInst] findITerm X] getNet]
    if {$next ne "NULL"} { lappend found {*}[tree_nets $next $kind] }
  }
  return $found
}

# The net of a tree that can take one more load within the fanout limit of 8, nearest to a
# point; every net of a tree is routed, so the distance is taken to its nearest pin
proc tap {net place} {
  set chosen ""
  set best 1e9
  foreach candidate [tree_nets [tree_root $net]] {
    if {[loads $candidate] > 7} continue
    foreach iterm [$candidate getITerms] {
      set far [expr {[distance [centre $iterm] $place] + [high_cost $candidate]}]
      if {$far < $best} {
        set best $far
        set chosen $candidate
      }
    }
  }
  if {$chosen eq ""} { fail "no net of the tree of [$net getName] has a free load" }
  return $chosen
}

set renamed {}
proc take {name new_name} {
  global renamed
  set inst [find_inst $name]
  lappend renamed [list $name $new_name [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  $inst rename $new_name
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Connections of every signal net, by instance number so that a renamed spare does not count,
# to find the touched nets afterwards
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set high [high_nets $flow_build/6_final.def]
puts "eco1: [dict size $high] nets of release 1.1 use Metal5"
proc high_cost {net} {
  global high
  return [expr {[dict exists $high [$net getName]] ? 50 : 0}]
}
set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Layers for the changed nets, as in the route stage. Metal5 cannot be held: lowering the top
# layer stops the detailed router at the old guides of the other nets (DRT-0155), and with no
# capacity or little Metal3 capacity in the global router, pins of the spares lost their
# access (DRT-1231).
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Nets of release 1.1 that the new logic reads
# Each is found from a named register or clock gate of the synthesis, and checked for the
# cell that must drive it.
proc driver_of {net master} {
  set driver [[tree_root $net] getFirstOutput]
  if {$driver eq "NULL" || ![string match $master [[[$driver getInst] getMaster] getName]]} {
    fail "[$net getName] is not driven by $master"
  }
  return [$driver getInst]
}

proc flop_d {name} {
  return [pin_net [find_inst $name] D]
}

set shadow_load [pin_net [find_inst u_replica_in.u_shadow_gate.u_cell] GATE]
set window_update [pin_net [find_inst {u_sequencer.window_update$_DFF_PN0_}] Q]
set previous_block_first [pin_net [find_inst {u_sequencer.previous_block_first$_DFF_PN0_}] Q]
set word_kind_0 [pin_net [find_inst {u_map.word_kind\[0\]$_DFFE_PN0P_}] Q]
set word_kind_1 [pin_net [find_inst {u_map.word_kind\[1\]$_DFFE_PN0P_}] Q]

# next_block == 0 is the D input of current_block_first
set block_first_next [flop_d {u_sequencer.current_block_first$_DFF_PN0_}]
driver_of $block_first_next sg13g2_nor4_1

# The record registers load the grid at coherent_end and the lengths at incoherent_end,
# through a mux whose A1 is the shadow register
set center_mux [driver_of [flop_d {u_sequencer.next_center\[0\]$_DFFE_PN0P_}] sg13g2_mux2_1]
set coherent_end [pin_net $center_mux S]
set coherent_mux [driver_of [flop_d {u_sequencer.next_coherent\[0\]$_DFFE_PN0P_}] sg13g2_mux2_1]
set incoherent_end [pin_net $coherent_mux S]

# Bits 3 and 0 of the map output word, which feeds both the output and the skid register
set word_3 [tree_root [flop_d {u_map.skid_data\[3\]$_DFF_P_}]]
set word_0 [tree_root [flop_d {u_map.skid_data\[0\]$_DFF_P_}]]

# Spare cells and the registers that they become
# Each register takes a cluster near a leaf of its clock branch, and the map's word logic goes
# to cluster 29 beside the word drivers. The north band and the middle channel offer five
# such clusters for six registers. settings_written is clocked every cycle, so it can take
# the early free clock of the SRAM strobes, which has a leaf beside cluster 27 (the
# register's model is config_last, on that branch); its logic stays in cluster 15.
# Instance names keep the synthesis' escaped brackets.
# The last column gives the spare buffers put between a register's output and the next
# flop of its chain, for shift hold. settings_written takes the early free clock, and its
# nearest chain link on the free tree joins two flops of the sample input one delay cell
# later, 300 um away; a link between early flops lies 600 um away, where its wires broke the
# antenna rule.
set registers {
  settings_written 27 {u_sequencer.settings_written$_DFF_PN0_} {u_replica_in.config_last$_DFF_PN0_} reset 2
  block_mixed 21 {u_sequencer.block_mixed$_DFF_PN0_} {u_sequencer.current_block_first$_DFF_PN0_} reset 0
  finished_mixed 26 {u_sequencer.finished_mixed$_DFFE_PN0P_} {u_sequencer.current_block_first$_DFF_PN0_} reset 0
  pass_mixed 15 {u_sequencer.pass_header_settings\[3\]$_DFF_PN0_} {u_sequencer.pass_header_settings\[4\]$_DFF_PN0_} reset 0
  pending_mixed 25 {u_map.pending_settings\[3\]$_DFF_P_} {u_map.pending_settings\[4\]$_DFF_P_} none 0
  active_mixed 29 {u_map.active_settings\[3\]$_DFF_P_} {u_map.active_settings\[4\]$_DFF_P_} none 0
}

# Clock branch of a register: the clock gate above its clock pin, or the clock port for the
# free tree, and the leaf nets below it. The free tree's leaves for logic sit behind delay
# cells, which match them to the gated leaves; those without serve the early clock of the
# reset synchronizer and the SRAM strobes. So a leaf must have as many delay cells above it
# as the register's own.
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} { return $net }
    set net [pin_net $inst A]
  }
}

proc delay_depth {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $depth }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} { return $depth }
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { incr depth }
    set net [pin_net $inst A]
  }
}

proc is_flop {inst} {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

proc leaves {root depth} {
  set found {}
  foreach net [tree_nets $root is_clock_buffer] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [delay_depth $net] != $depth} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Scan neighbours: a chain link from flop X to flop Y, both on leaves of the branch (at any
# depth of delay cells on the free tree), found from Y's SCD back through buffers and hold
# cells to X's Q. A link whose net also drives an SRAM pin is passed over: the spare's scan
# input would hang its wire on that pin (u_sample_in.ring_write to the ring's A_WEN reached
# 0.676 ns of slew at the slow corner, against 0.595 ns).
proc chain_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [[$inst getMaster] getMTerms]] > 4} { return "" }
    set net [$input getNet]
  }
}

proc chain_link {leaf_nets place} {
  set on_branch {}
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} { dict set on_branch [[$iterm getInst] getName] 1 }
    }
  }
  set chosen ""
  set best 1e9
  foreach name [dict keys $on_branch] {
    set flop [find_inst $name]
    set scan_net [[$flop findITerm SCD] getNet]
    if {$scan_net eq "NULL"} continue
    set source [chain_source $scan_net]
    if {$source eq "" || ![dict exists $on_branch [$source getName]]} continue
    set macro_pin 0
    foreach iterm [$scan_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin 1 }
    }
    if {$macro_pin} continue
    set far [expr {[distance [centre $flop] $place] + [distance [centre $source] $place] + [high_cost $scan_net]}]
    if {$far < $best} {
      set best $far
      set chosen [list $source $flop]
    }
  }
  if {$chosen eq ""} { fail "no chain link inside the branch near ([um [lindex $place 0]] [um [lindex $place 1]])" }
  return $chosen
}

# Registers
# Each spare flop is renamed after its register, clocked from a leaf of its register's
# branch (through its cluster's buf_2 where the nearest free leaf is over 100 um away),
# reset from the reset tree where the register has a reset, and put on a chain between two
# neighbours of its own branch.
set clock_pins {}
set report {}
foreach {register cluster name sibling reset scan_delay} $registers {
  set prefix [format spare_%02d $cluster]
  set flop [take ${prefix}_flop_11 $name]
  set place [centre $flop]
  set model [find_inst $sibling]
  set q [new_net eco1_$register]
  attach $flop Q $q
  dict set flops $register $flop
  dict set outputs $register $q

  set root [branch_root [pin_net $model CLK]]
  set leaf_nets [leaves $root [delay_depth [pin_net $model CLK]]]
  set branch_nets {}
  foreach depth {0 1 2 3} { lappend branch_nets {*}[leaves $root $depth] }
  set leaf ""
  set score 1e9
  foreach net $leaf_nets {
    if {[loads $net] > 7} continue
    set far [distance [centre [$net getFirstOutput]] $place]
    if {$far + [high_cost $net] < $score} {
      set score [expr {$far + [high_cost $net]}]
      set best $far
      set leaf $net
    }
  }
  if {$leaf eq ""} { fail "no leaf of [$root getName] has a free load" }
  if {$best > 100} {
    set buffer [take ${prefix}_buf_2_2 eco1_${register}_clock]
    set clock_net [new_net eco1_${register}_clock_net]
    attach $buffer A $leaf
    attach $buffer X $clock_net
    attach $flop CLK $clock_net
    lappend clock_pins $leaf $clock_net
    set via "through [$buffer getName] "
  } else {
    attach $flop CLK $leaf
    lappend clock_pins $leaf
    set via ""
  }

  if {$reset eq "reset"} {
    attach $flop RESET_B [tap [pin_net $model RESET_B] $place]
  }
  attach $flop SCE [tap [pin_net $model SCE] $place]
  lassign [chain_link $branch_nets $place] previous next
  attach $flop SCD [pin_net $next SCD]
  set scan_out $q
  for {set index 0} {$index < $scan_delay} {incr index} {
    set buffer [take ${prefix}_buf_2_[expr {3 - $index}] eco1_${register}_scan_$index]
    set scan_net [new_net eco1_${register}_scan_${index}_net]
    attach $buffer A $scan_out
    attach $buffer X $scan_net
    set scan_out $scan_net
  }
  attach $next SCD $scan_out
  puts [format "eco1: %-24s on %s (%.0f %.0f) clock %s %sfrom %s, leaf %.0f um away, chain %s -> %s" \
    $register [$flop getName] [um [lindex $place 0]] [um [lindex $place 1]] [$leaf getName] $via [$root getName] \
    $best [$previous getName] [$next getName]]
}

# Logic
# Cones of the patched synthesis, written in the spare kinds. The mark of a finished block is
# muxed with its own output, and the set of settings_written wins over the clear.
proc gate {cell name args} {
  set inst [take $cell $name]
  set output [expr {[string match *mux2* $cell] || [string match *buf* $cell] ? "X" : "Y"}]
  set net [new_net ${name}_net]
  attach $inst $output $net
  foreach {pin source} $args { attach $inst $pin $source }
  return $net
}

set written [dict get $outputs settings_written]
set mixed [dict get $outputs block_mixed]
set finished [dict get $outputs finished_mixed]
set pass [dict get $outputs pass_mixed]
set pending [dict get $outputs pending_mixed]
set active [dict get $outputs active_mixed]
set near_sequencer [centre [find_inst spare_26_mux2_10]]
set near_mixed [centre [find_inst spare_21_a21oi_8]]
set near_pass [centre [find_inst spare_15_nor2_6]]
set near_word [centre [find_inst spare_29_mux2_10]]

# settings_written <= shadow_load | (settings_written & !(window_update & coherent_end))
set no_copy [gate spare_15_nand2_4 eco1_no_copy A [tap $window_update $near_pass] B [tap $coherent_end $near_pass]]
set held [gate spare_15_a21oi_8 eco1_written_held A1 $written A2 $no_copy B1 [tap $shadow_load $near_pass]]
attach [dict get $flops settings_written] D [gate spare_15_inv_2_1 eco1_written_next A $held]

# block_mixed <= !incoherent_end & (block_mixed | (coherent_end & settings_written))
set collected [gate spare_21_a21oi_8 eco1_mixed_held A1 [tap $coherent_end $near_mixed] A2 $written B1 $mixed]
attach [dict get $flops block_mixed] D [gate spare_21_nor2_6 eco1_mixed_next A [tap $incoherent_end $near_mixed] B $collected]

# finished_mixed loads block_mixed at incoherent_end when next_block != 0
set not_end [gate spare_26_inv_2_1 eco1_not_incoherent_end A [tap $incoherent_end $near_sequencer]]
set finish [gate spare_26_nor2_6 eco1_finish_select A $not_end B [tap $block_first_next $near_sequencer]]
attach [dict get $flops finished_mixed] D [gate spare_26_mux2_10 eco1_finished_next S $finish A0 $finished A1 $mixed]

# pass_header_settings[3] <= finished_mixed & !previous_block_first
set not_finished [gate spare_15_inv_2_0 eco1_not_finished A $finished]
attach [dict get $flops pass_mixed] D [gate spare_15_nor2_6 eco1_pass_next A $not_finished B [tap $previous_block_first $near_pass]]

# The frame queue copies the bit with the rest of header 2
attach [dict get $flops pending_mixed] D $pass
attach [dict get $flops active_mixed] D $pending

# Header 2 of the output word: bit 3 from active_settings[3], bits 1:0 the layout revision 1.
# The old word carries 0 in these bits for header 2, so bit 3 becomes a mux on the word kind
# and bit 0 an OR.
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}
set kind_1_low [gate spare_29_inv_2_0 eco1_kind_1_low A [tap $word_kind_1 $near_word]]
set header_2 [gate spare_29_nor2_6 eco1_header_2 A $kind_1_low B [tap $word_kind_0 $near_word]]
set word_3_eco [new_net eco1_word_3]
move_loads $word_3 $word_3_eco
set mux [take spare_29_mux2_10 eco1_word_3_mux]
attach $mux X $word_3_eco
attach $mux S $header_2
attach $mux A0 $word_3
attach $mux A1 $active
set word_0_eco [new_net eco1_word_0]
move_loads $word_0 $word_0_eco
set word_0_low [gate spare_29_nor2_7 eco1_word_0_low A $word_0 B $header_2]
set inverter [take spare_29_inv_2_1 eco1_word_0_or]
attach $inverter Y $word_0_eco
attach $inverter A $word_0_low

# Clock pins that the change touched: fanout and estimated slew at the slow corner against
# the tree stage's limits (8 loads, 0.145 ns)
estimate_parasitics -placement
set worst 0
foreach net [lsort -unique $clock_pins] {
  if {[loads $net] > 8} { fail "[$net getName] drives [loads $net] clock pins" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    puts [format "eco1: clock pin %-50s %.3f ns on %s (%d loads)" [get_full_name $pin] $slew [$net getName] [loads $net]]
    if {$slew > 0.145} { fail "clock pin [get_full_name $pin] at $slew ns" }
  }
}
puts [format "eco1: %d clock nets touched, worst estimated clock-pin slew %.3f ns" [llength [lsort -unique $clock_pins]] $worst]

# Nothing placed may change: no cell added, moved, resized or removed
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach entry $renamed {
    if {[lindex $entry 1] eq $name} { set name [lindex $entry 0] }
  }
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "$name changed in the base layers"
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} { fail "the cell count changed" }

# Route the touched nets again
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend touched $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $touched] nets touched: [lsort $touched]"
set lowered {}
foreach name $touched {
  if {[dict exists $high $name]} { lappend lowered $name }
}
puts "eco1: [llength $lowered] touched nets of release 1.1 had Metal5 or Via4: [lsort $lowered]"
global_route -end_incremental

# Antennas on the long new nets
# A diode would be a new cell, and the jumpers of repair_antennas changed nothing here. A pin
# over the rule first gets more gate area on its piece: the four inputs of the unused a22oi
# of the nearest cluster (0.97 um2 against the 0.23 to 0.48 um2 of one input), which lowers
# its ratio by that factor. The a22oi's output stays open, as a spare's does. A net still
# over the rule is routed again with Metal4 and Metal5 made scarce and Metal2 free, so that
# its verticals go down on Metal2 and its driver joins it below Metal3; its wires go first,
# because the router keeps the wires of a net whose pins did not change. The detailed router
# keeps instance names from its first run, so the loads are renamed after the last one.
detailed_route -output_drc $eco_build/eco1_drc.rpt -verbose 1

proc antenna_pins {report} {
  set found {}
  set handle [open $report]
  set net ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} { dict set found "$net $pin" 1 }
  }
  close $handle
  return [dict keys $found]
}

set loads_to_rename {}
if {[check_antennas -report_file $eco_build/antenna.rpt]} {
  global_route -start_incremental
  foreach entry [antenna_pins $eco_build/antenna.rpt] {
    lassign $entry name pin
    set net [$block findNet $name]
    set place [centre [find_inst [file dirname $pin]]]
    set chosen ""
    set best 1e9
    foreach inst [$block getInsts] {
      if {![string match spare_*_a22oi_9 [$inst getName]] || [lsearch -exact $loads_to_rename $inst] >= 0} continue
      set far [distance [centre $inst] $place]
      if {$far < $best} {
        set best $far
        set chosen $inst
      }
    }
    if {$chosen eq "" || $best > 100} {
      puts "eco1: no unused a22oi within 100 um of $pin"
      continue
    }
    $chosen setDoNotTouch 0
    foreach input {A1 A2 B1 B2} {
      set tie [[$chosen findITerm $input] getNet]
      attach $chosen $input $net
      if {$tie ne "NULL" && [$tie getWire] ne "NULL"} { odb::dbWire_destroy [$tie getWire] }
    }
    puts [format "eco1: antenna load %s on %s beside %s, %.0f um away" [$chosen getName] $name $pin $best]
    lappend loads_to_rename $chosen
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_build/eco1_drc.rpt -verbose 1
}

if {[check_antennas -report_file $eco_build/antenna.rpt]} {
  set violators {}
  foreach entry [antenna_pins $eco_build/antenna.rpt] { lappend violators [lindex $entry 0] }
  puts "eco1: antenna reroute of [lsort -unique $violators]"
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal4 0.9
  set_global_routing_layer_adjustment Metal5 0.9
  global_route -start_incremental
  foreach name [lsort -unique $violators] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_build/eco1_drc.rpt -verbose 1
}

set index 0
foreach inst $loads_to_rename {
  lappend renamed [list [$inst getName] eco1_antenna_load_$index [[$inst getMaster] getName]]
  $inst rename eco1_antenna_load_$index
  incr index
}
if {[llength [$block getInsts]] != [dict size $placed]} { fail "antenna repair added cells" }
set handle [open $eco_build/eco1_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antenna_nets [check_antennas -report_file $eco_build/antenna.rpt]
puts "eco1: $markers router markers, $antenna_nets nets with antenna violations"
check_placement -verbose
global_connect

# Spare cells taken into use, for the record and the checks
set handle [open $eco_build/spares_used.csv w]
puts $handle "# spare cells taken into use by eco/eco1.tcl"
puts $handle "spare,name,cell,x_um,y_um"
foreach entry $renamed {
  lassign $entry spare name cell
  lassign [[find_inst $name] getLocation] x y
  puts $handle [format "%s,%s,%s,%.2f,%.2f" $spare $name $cell [um $x] [um $y]]
}
close $handle
puts "eco1: [llength $renamed] spare cells used"

write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
set flow_build $eco_build
set stream_def $eco_build/6_final.def
set stream_gds $eco_build/6_final.gds
set stream_picture $eco_build/final.png
if {[catch {source $flow_dir/stream.tcl} message]} {
  puts $::errorInfo
  fail "stream: $message"
}
puts "eco1: done"
