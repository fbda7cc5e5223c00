source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/clock_place.tcl

read_libraries
read_db $flow_build/3_place.odb
read_sdc $::env(FLOW_SDC)
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire estimates
# Against the extracted slow corner of a routed run, the kit's values gave signal nets half
# their resistance (vias, detours round the macro tiers) and clock nets a fifth too little
# capacitance. We scale them so that repair and the macro taps see the routed block.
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
# The tree builder would give the macros a tree of their own, balanced with the flops, so
# their pins leave the clock net here and are hung on early points of the tree further down.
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

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register tree
# No non-default rule on the tree, because repair_timing after it can stop with ODB-0445.
# Buffers stand 250 um apart: at 100 um a gate's subtree over the zoom took eight buffer
# stages and 1.5 ns, where a stage on Metal4 drives 250 um in about 0.15 ns. The builder's
# latency balancing is off (-no_insertion_delay): it put chains of sg13g2_buf_16 on the free
# trunk ahead of the shallow branches, 197 of them toggling in every cycle, 3.9 mW of the
# 6.5 mW idle power of run 04. The branches are balanced further down instead.
#
# The builder makes the trees below the gates only. Above them it would grow an H-tree over
# the die, whose symmetric branches toggle in every cycle of every mode (1.9 mW of 3.0 mW
# idle even with a trimmed trunk), while the branches are balanced below the gates anyway.
# Above the gates clk keeps the repeaters of -repair_clock_nets and the split below. Dummy
# loads are left out, since they only add capacitance.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -clk_nets [join $gated_nets " "] -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -apply_ndr none -repair_clock_nets -no_insertion_delay -dont_use_dummy_load
puts "time: clock tree [expr {[clock seconds] - $start}] s, [llength $gated_nets] gated nets"

# A root buffer beside the port, so that the split below also serves clk itself
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend root_loads [sta_pin $iterm] }
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $root_loads -buffer_name clock_root -net_name clock_root_net \
  -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$port_box yMax] / double($dbu) + 10.0}]]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock leaves and wide nets
# Where a gate's flops lie far apart, the tree builder makes leaf nets of several hundred
# microns, and it left one net with 16 loads. Such a net gets a buffer for each group of sinks
# within 150 um, or a larger driver if its sinks are close. Only the slew at flops and gates
# counts, because splitting a net of buffers a second time put a port flop 0.5 ns late. Nets
# and buffers get different names, since Verilog has one namespace for both.
#
# A leaf net below a gate with a flop or gate more than 200 um from its driver and a box that
# overlaps a macro or its pin halo is split in the same way, whatever its estimated slew. On
# run 10's routed block such nets took up to 3.4 times their estimated wire capacitance, going
# round the macro, and their clock pins reached up to 2.6 times the estimated slew (0.43 ns at
# the slow corner). The free tree is left out, because a buffer there toggles in every cycle
# of every workload and its long nets drive only gates, whose own output restores the edge.
#
# A leaf net below a gate with a flop or gate on the far side of a macro from its driver is
# split too, whatever the distance: the estimate draws its wire straight across the macro,
# and the router goes round it. On run 16's routed block (run 14's, rebuilt unchanged) the
# net clknet_2_2__leaf_u_fft.input_clk had its driver under the south edge of the sample ring
# macro and u_fft.input_valid above its north edge, 197 um away, just inside the 200 um above:
# 0.085 ns estimated and 0.172 ns routed at the slow corner at that flop, the one leaf net that
# the ECO's slow-edge rule then rebuilt. On that placement this rule splits six leaf nets that
# the 200 um rule leaves, that one and the one with the next slowest routed edge among them
# (clknet_4_12__leaf_u_replica_in.shadow_clk, 0.166 ns).
set far_limit [expr {200 * $dbu}]
set keepouts {}
set bodies {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + round($macro_halo * $dbu)}]]
  lappend bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# 1 if a flop or gate among the sinks and the driver lie on opposite sides of a macro: the box
# between them overlaps the macro in one direction, and in the other one end lies beyond an
# edge and the other past the macro's middle. The tree builder places its buffers before they
# are legalized, some of them over a macro's edge (clkbuf_2_2__f_u_fft.input_clk stood 1.9 um
# inside the sample ring macro's south edge here, and 9 um below it once legalized), and
# legalizing takes a cell to the nearer side.
proc across_macro {driver sinks} {
  global bodies
  lassign [center_of $driver] driver_x driver_y
  foreach iterm $sinks {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [center_of $iterm] x y
    set x_low [expr {min($x, $driver_x)}]
    set x_high [expr {max($x, $driver_x)}]
    set y_low [expr {min($y, $driver_y)}]
    set y_high [expr {max($y, $driver_y)}]
    foreach box $bodies {
      lassign $box left bottom right top
      set middle_x [expr {($left + $right) / 2}]
      set middle_y [expr {($bottom + $top) / 2}]
      if {$x_high > $left && $x_low < $right &&
          (($y_low <= $bottom && $y_high > $middle_y) || ($y_high >= $top && $y_low < $middle_y))} {
        return 1
      }
      if {$y_high > $bottom && $y_low < $top &&
          (($x_low <= $left && $x_high > $middle_x) || ($x_high >= $right && $x_low < $middle_x))} {
        return 1
      }
    }
  }
  return 0
}

proc far_across_macro {driver sinks} {
  global far_limit keepouts
  lassign [center_of $driver] driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  set far 0
  foreach iterm $sinks {
    lassign [center_of $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { set far 1 }
  }
  if {!$far} { return 0 }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} { return 1 }
  }
  return 0
}

set large_master [[ord::get_db] findMaster sg13g2_buf_16]
for {set pass 0} {$pass < 2} {incr pass} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks $iterm
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    set far_only [expr {$worst < 0.16 && [llength $sinks] <= 8}]
    if {$far_only && ([gate_above $driver] eq "" ||
        (![far_across_macro $driver $sinks] && ![across_macro $driver $sinks]))} continue
    # A net over the fanout limit is split by count alone. Split by distance, the sparse
    # gates on the free tree each got a buffer of their own, 111 of them toggling in every
    # cycle with 1.4 loads each.
    if {[llength $sinks] > 8} {
      set groups [split_sinks $sinks [expr {1e9 * $dbu}]]
    } else {
      set groups [split_sinks $sinks [expr {150 * $dbu}]]
    }
    lassign [center_of $driver] driver_x driver_y
    foreach group $groups {
      set pins {}
      set x 0
      set y 0
      foreach iterm $group {
        lappend pins [sta_pin $iterm]
        lassign [center_of $iterm] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set near [expr {abs($x - $driver_x) + abs($y - $driver_y) < 100 * $dbu}]
      if {[llength $groups] == 1 && $near} {
        [$driver getInst] swapMaster $large_master
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split -net_name clock_split_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    incr changed
  }
  puts "cts: $changed clock nets mended in pass $pass"
  estimate_parasitics -placement
}

# Clock buffer sizes
# The tree builder left sg13g2_buf_16 at most leaves (830 in run 05), each driving up to eight
# flops, and they took 4.5 mW of the 25.4 mW open-service power. Every leaf buffer (one that
# drives a flop or gate clock pin) now takes the smallest size, from sg13g2_buf_4 up, whose
# estimated slew at the slow corner stays within 0.145 ns at those pins. The buffers above the
# leaves keep their sizes: at sg13g2_buf_4 they put 0.9 ns on the insertion delay. This runs
# before the balance below, which then sees the slower edges.
#
# The limit comes from the routed blocks of runs 10 and 16 (run 16 rebuilt run 14's). Leaf
# nets clear of the splits above reached at most 1.12 times their estimated slew at a clock
# pin in run 10, and 1.16 times in run 16 (u_replica_in.shadow_center[4]: 0.142 ns estimated,
# 0.165 ns routed), so the limit is 0.145 ns, which routes to at most 0.168 ns, below the
# 0.17 ns at which the ECO rebuilds a leaf. At the typical corner a clock pin read at most
# 0.84 of its slow-corner slew, which gives 0.141 ns against the 150 ps limit.
proc clock_leaf_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {$leaf} { lappend found $inst }
  }
  return $found
}

proc clock_slew_ok {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set sink [$iterm getInst]
    set limit [expr {[string match sg13g2_buf_* [[$sink getMaster] getName]] ? 0.25 : 0.145}]
    set slew [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $limit} { return 0 }
  }
  return 1
}

set db [ord::get_db]
set buffers [clock_leaf_buffers]
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach inst $buffers { $inst swapMaster [$db findMaster sg13g2_buf_4] }

# Leaves of the free tree drive a few gates each, so they may go down to sg13g2_buf_2
set free_leaves 0
foreach inst $buffers {
  if {[gate_above [$inst findITerm A]] ne ""} continue
  $inst swapMaster [$db findMaster sg13g2_buf_2]
  incr free_leaves
}
puts "clock sizes: $free_leaves free leaves from sg13g2_buf_2"
for {set step 1} {$step < [llength $sizes]} {incr step} {
  estimate_parasitics -placement
  set larger 0
  foreach inst $buffers {
    if {[[$inst getMaster] getName] ne [lindex $sizes [expr {$step - 1}]]} continue
    if {[clock_slew_ok $inst]} continue
    $inst swapMaster [$db findMaster [lindex $sizes $step]]
    incr larger
  }
  puts "clock sizes: $larger buffers up to [lindex $sizes $step]"
}
estimate_parasitics -placement
set census [dict create]
foreach inst $buffers { dict incr census [[$inst getMaster] getName] }
puts "clock sizes: $census"

# Free trunk sizes
# The trunk above the gates toggles in every cycle of every mode, so it costs the same in
# idle, open service and full load (2.5 mW of run 06, half of it the buffers' own power).
# Each trunk buffer that drives only buffers is taken one size down where the slew at its
# loads stays under 0.25 ns at the slow corner. The balance below makes up the delay.
proc trunk_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm X] getNet]
    if {$next eq "NULL"} continue
    set inner 1
    foreach load [$next getITerms] {
      if {![$load isInputSignal] && ![$load isClocked]} continue
      if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} { set inner 0 }
    }
    if {$inner} { lappend found $inst }
    lappend found {*}[trunk_buffers $next]
  }
  return $found
}

set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
set trunk {}
foreach inst [trunk_buffers [$block findNet clk]] { dict set trunk [$inst getName] $inst }
set trunk [dict values [lsort -stride 2 -index 0 $trunk]]
set resized {}
foreach inst $trunk {
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller $master]} continue
  $inst swapMaster [$db findMaster [dict get $smaller $master]]
  lappend resized [list $inst $master]
}
estimate_parasitics -placement
set restored 0
foreach entry $resized {
  lassign $entry inst master
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[get_property [sta_pin $iterm] slew_max] > 0.25} {
      $inst swapMaster [$db findMaster $master]
      incr restored
      break
    }
  }
}
estimate_parasitics -placement
puts "clock sizes: [llength $trunk] trunk buffers, [expr {[llength $resized] - $restored}] one size down"

# Branch balance
# Flops are grouped by the clock gate nearest above them. A group whose mean arrival at the
# slow corner lies more than 0.2 ns before the target (the 90th percentile of all flops at
# the start) gets one small delay cell a round, right below the gate. Where the gate
# has further gates below it, or where no gate is above, the flops are grouped by their leaf
# net instead, and the delay cell goes in front of them with a buffer after it, so that the
# gates below are not moved and the clock pins keep a sharp edge. The rounds stop when no
# group is that early or after six.

set outer_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set above [gate_above [$inst findITerm CLK]]
  if {$above ne ""} { dict set outer_gates [$above getName] 1 }
}
puts "balance: [dict size $outer_gates] gates with gates below them"

proc clock_group_of {iterm} {
  global outer_gates
  set gate [gate_above $iterm]
  if {$gate eq "" || [dict exists $outer_gates [$gate getName]]} { return [list leaf [$iterm getNet]] }
  return [list gate $gate]
}

# Ungated flops whose loads are only gate enables, reset pins, scan inputs or other such flops
# stay out of the balance and keep their early clock: the reset synchronizer, the SRAM read
# strobes and config_last of the replica parser. With three delay cells (1.8 ns at the slow
# corner) in front of each synchronizer flop, its path through the reset tree into the gate
# enables missed setup by 0.57 ns before repair, and the cells toggled in every cycle of every
# workload. The earlier launch takes removal margin at the reset pins instead, which hold
# repair below restores.
proc early_flops {} {
  set candidates [dict create]
  foreach cell [flop_cells] {
    if {[gate_above [sta::sta_to_db_pin [clock_pin_of $cell]]] ne ""} continue
    set name [get_full_name $cell]
    set loads {}
    foreach pin [get_fanout -from [get_pins $name/Q] -flat -endpoints_only] {
      if {[catch {get_cells -of_objects $pin} owner] || ![llength $owner]} {
        lappend loads {{} port {}}
        continue
      }
      lappend loads [list [get_full_name $owner] [get_property $pin lib_pin_name] [get_property $owner ref_name]]
    }
    dict set candidates $name $loads
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name loads} $candidates {
      foreach load $loads {
        lassign $load owner pin master
        if {$master eq "sg13g2_slgcp_1" && $pin eq "GATE"} continue
        if {$pin in {RESET_B SCD}} continue
        if {$pin eq "D" && [dict exists $candidates $owner]} continue
        dict unset candidates $name
        set changed 1
        break
      }
    }
  }
  return [dict keys $candidates]
}
set early [dict create]
foreach name [early_flops] { dict set early $name 1 }
puts "balance: [dict size $early] flops kept early: [lsort [dict keys $early]]"

# The target leaves out the flops behind two gates in series (the ring words of FFT stage 2
# and the lag buffers, about a quarter of all flops). They sit a gate and two or more tree
# levels lower, and balancing the rest up to them put 205 delay cells into run 06.
proc balance_groups {} {
  global early
  set groups [dict create]
  set times {}
  foreach cell [flop_cells] {
    if {[dict exists $early [get_full_name $cell]]} continue
    set pin [clock_pin_of $cell]
    set time [clock_arrival $pin slow]
    if {$time eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_above $iterm]
    if {$gate eq "" || [gate_above [$gate findITerm CLK]] eq ""} { lappend times $time }
    set key [clock_group_of $iterm]
    dict lappend groups $key [list $pin $time]
  }
  return [list $groups [lindex [lsort -real $times] [expr {int(0.9 * [llength $times])}]]]
}

# Typical delays of the three cells at the slow corner under a light load. They only pick the
# cell for a gap, and each round measures the arrivals again, so a rough value serves.
set delay_cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.28}
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  lassign [balance_groups] groups percentile
  # The target is fixed in the first round, because each round moves the percentile up
  if {$round == 0} {
    set target $percentile
    set means {}
    dict for {key members} $groups {
      set times {}
      foreach member $members { lappend times [lindex $member 1] }
      lappend means [list [mean $times] [llength $members] [[lindex $key 1] getName]]
    }
    foreach entry [lsort -real -index 0 $means] { puts [format "balance: group %.3f ns %4d flops %s" {*}$entry] }
  }
  set added 0
  dict for {key members} $groups {
    set times {}
    set pins {}
    foreach member $members {
      lappend pins [lindex $member 0]
      lappend times [lindex $member 1]
    }
    # A group spread wide by its own tree is moved only as far as its latest flop allows,
    # because those late flops set the skew at the port registers
    set gap [expr {min($target - [mean $times], $target + 0.3 - [tcl::mathfunc::max {*}$times])}]
    if {$gap < 0.2} continue
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $gap + 0.1} { set chosen $cell; break }
    }
    if {$chosen eq ""} continue
    lassign $key kind object
    if {$kind eq "gate"} {
      # Below the gate, so that the cell toggles only while the gate is open. A delay cell
      # drives weakly, so a buffer follows it where it would drive clock pins or many loads.
      set loads {}
      set plain 1
      foreach iterm [[[$object findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
        set sink [$iterm getInst]
        lappend loads [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
        if {![string match sg13g2_buf_* [[$sink getMaster] getName]] && ![string match sg13g2_dlygate* [[$sink getMaster] getName]]} {
          set plain 0
        }
      }
      lassign [center_of [$object findITerm GCLK]] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      insert_buffer -buffer_cell $chosen -load_pins $loads -buffer_name clock_delay -net_name clock_delay_net \
        -location $location
      if {!$plain || [llength $loads] > 2} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name clock_delay_drive \
          -net_name clock_delay_drive_net -location $location
      }
    } else {
      # Flops on one leaf net can lie in different units, so each place gets its own chain
      set iterms {}
      foreach pin $pins { lappend iterms [sta::sta_to_db_pin $pin] }
      foreach cluster [split_sinks $iterms [expr {150 * $dbu}]] {
        set x 0
        set y 0
        set cluster_pins {}
        foreach iterm $cluster {
          lappend cluster_pins [sta_pin $iterm]
          lassign [center_of $iterm] px py
          incr x $px
          incr y $py
        }
        set location [list [expr {$x / [llength $cluster] / double($dbu)}] [expr {$y / [llength $cluster] / double($dbu)}]]
        # A later round adds its cell to the chain that the first round began, in front of the
        # chain's last cell. One or two flops close together take the delay cell's own edge.
        set driver [[[lindex $cluster 0] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clock_delay* [[$driver getInst] getName]]} {
          set chain [[$driver getInst] getName]
          insert_buffer -buffer_cell $chosen -load_pins [get_pins $chain/A] -buffer_name clock_delay \
            -net_name clock_delay_net -location $location
          continue
        }
        set spread 0
        foreach iterm $cluster {
          lassign [center_of $iterm] px py
          set spread [expr {max($spread, abs($px / double($dbu) - [lindex $location 0]) + abs($py / double($dbu) - [lindex $location 1]))}]
        }
        insert_buffer -buffer_cell $chosen -load_pins $cluster_pins -buffer_name clock_delay -net_name clock_delay_net \
          -location $location
        if {[llength $cluster] > 2 || $spread > 25} {
          insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $cluster_pins -buffer_name clock_delay_drive \
            -net_name clock_delay_drive_net -location $location
        }
      }
    }
    incr added
  }
  incr delay_count $added
  puts [format "balance: round %d, target %.3f ns, %d groups, %d delay cells added" $round $target [dict size $groups] $added]
  if {!$added} break
  estimate_parasitics -placement
}
puts "balance: $delay_count delay cells"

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

# Macro taps
# Each macro clock is taken from the ungated tree net that puts it its own advance ahead of the
# mean of its interface flops at the slow corner. A head buffer beside that net's driver and a
# tail past the pin halo keep the long wire off the tree and the macro pins. The guess of
# 0.3 ns for the buffers and 0.3 ps/um is corrected each round by the error just measured.
# The advances are the level's settings.
set advances $sram_advances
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
  dict set targets [$inst getName] [expr {[mean $times] - [dict get $advances [$inst getName]]}]
}

# The heads are sg13g2_buf_4: the tail restores the edge at the macro, and the trunk between
# them toggles in every cycle (eight heads of sg13g2_buf_8 took 0.26 mW at the tree stage)
set head_master [[ord::get_db] findMaster sg13g2_buf_4]
set tail_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst $macros {
  set name [$inst getName]
  set target [dict get $targets $name]
  set pins [macro_clock_pins $inst]
  set x 0
  foreach iterm $pins { incr x [lindex [center_of $iterm] 0] }
  set x [expr {$x / [llength $pins]}]
  set y [expr {[[$inst getBBox] yMax] + round(($macro_halo + 2.0) * $dbu)}]

  set head [odb::dbInst_create $block $head_master ${name}_clock_head]
  set tail [odb::dbInst_create $block $tail_master ${name}_clock_tail]
  $tail setLocation [expr {$x - [$tail_master getWidth] / 2}] $y
  foreach buffer [list $head $tail] { $buffer setPlacementStatus PLACED }
  set trunk [odb::dbNet_create $block ${name}_clock_trunk]
  set net [odb::dbNet_create $block ${name}_clock]
  foreach wire [list $trunk $net] { $wire setSigType CLOCK }
  [$head findITerm X] connect $trunk
  [$tail findITerm A] connect $trunk
  [$tail findITerm X] connect $net
  foreach iterm $pins { $iterm connect $net }
  set input [$head findITerm A]
  set pin [get_pins $name/[[[lindex $pins 0] getMTerm] getName]]

  set offset 0.0
  set best {}
  for {set round 0} {$round < 5} {incr round} {
    $input disconnect
    # The nearest net whose guess lies within 0.15 ns of the target, else the closest guess.
    # The trunk from head to tail toggles in every cycle, and nets chosen by arrival alone lay
    # about 1 mm away (0.25 mW for the eight trunks).
    set chosen {}
    set score 1e9
    set near {}
    set nearest 1e9
    foreach entry $tree {
      lassign $entry candidate driver at
      if {[load_count $candidate] > 7} continue
      lassign [center_of $driver] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$distance > 1200} continue
      set guess [expr {$at + 0.3 + 0.0003 * $distance + $offset}]
      if {abs($guess - $target) < $score} {
        set score [expr {abs($guess - $target)}]
        set chosen [list $candidate $driver]
      }
      if {abs($guess - $target) < 0.15 && $distance < $nearest} {
        set nearest $distance
        set near [list $candidate $driver]
      }
    }
    if {[llength $near]} { set chosen $near }
    if {$chosen eq ""} { error "cts: no tree net within 1200 um of $name" }
    lassign $chosen candidate driver
    $head setLocation {*}[[$driver getInst] getLocation]
    $input connect $candidate
    estimate_parasitics -placement
    set error [expr {[clock_arrival $pin slow] - $target}]
    puts [format "tap: %s round %d on %s, advance %.3f ns" $name $round [$candidate getName] [expr {[dict get $advances $name] - $error}]]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} { set best [list $error $candidate $driver] }
    if {abs($error) < 0.15} {
      set best [list $error $candidate $driver]
      break
    }
    set offset [expr {$offset + $error}]
  }
  lassign $best error candidate driver
  $input disconnect
  $head setLocation {*}[[$driver getInst] getLocation]
  $input connect $candidate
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

# Data nets
# Nets across a macro tier route at about twice their Steiner length (one of 0.2 pF cost
# 1.6 ns), so wires over 400 um are buffered too. The margins keep the SRAM read data under
# its 64 fF limit once routed. The test pins are released meanwhile, because repair_design
# skips constant nets and scan_en and test_mode fan out to every flop.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 30
set_case_analysis 0 $test_pins

# Repair at both corners
# test_mode stays held through hold repair, because releasing it would add removal checks
# that no mode has.
source $flow_dir/scan_hold.tcl
proc repair_both {} {
  set start [clock seconds]
  # Gate cloning would copy a clock gate, which the gate count below forbids (one
  # placement of the code B gates cloned u_correlate.u_read_gate)
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_gate_cloning
  puts "time: setup repair [expr {[clock seconds] - $start}] s"
  repair_hold 0.05 placement
}
repair_both

# Rebuffer chains
# Setup repair strings rebuffer* cells one after another, and after hold repair some chains
# sit on the worst paths, so they are taken out and both repairs run again. Note that
# remove_buffers with an empty list strips every buffer, the clock tree included.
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
