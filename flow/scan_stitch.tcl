# Scan chains by location: eight chains of equal length, each in a vertical strip of the
# core that it climbs on its west half and descends on its east half, so that both of its
# ends lie near the scan pins on the south edge.
set block [ord::get_db_block]
set chains 8

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# Clock branches
# A shift path between two clock gates carries their skew (0.45 ns at the fast corner after
# the tree), and hold repair then puts a delay cell on it. So each half strip is walked from
# its lowest flop to the nearest one left, where a flop on the same branch (the net on the
# clock pins, a gate's output or clk itself) counts 80 um nearer and a step down counts
# double, so that the walk still climbs. Taken row by row, 3,035 of the 5,496 links crossed
# between branches.
set bonus [expr {round(80 * [$block getDbUnitsPerMicron])}]

proc branch_walk {flops bonus descending} {
  set left [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  set order [list $current]
  while {[llength $left]} {
    lassign $current x y inst branch
    set best 0
    set best_cost ""
    set index 0
    foreach flop $left {
      set dy [expr {[lindex $flop 1] - $y}]
      set cost [expr {abs([lindex $flop 0] - $x) + ($dy < 0 ? -2 * $dy : $dy)}]
      if {[lindex $flop 3] eq $branch} { set cost [expr {$cost - $bonus}] }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $current
  }
  return [expr {$descending ? [lreverse $order] : $order}]
}

proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Every strip needs a flop with a working reset to end its chain on. A strip without one
# trades its last flop for the nearest such flop of a strip that keeps another.
proc strip_of {index total chains} {
  for {set strip 0} {$strip < $chains - 1} {incr strip} {
    if {$index < ($strip + 1) * $total / $chains} { return $strip }
  }
  return [expr {$chains - 1}]
}

set resettable {}
for {set index 0} {$index < $total} {incr index} {
  set inst [lindex $flops $index 2]
  if {[has_reset $inst] && ![string match *reset_sync* [$inst getName]]} { lappend resettable $index }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set counts [lrepeat $chains 0]
  foreach index $resettable {
    set strip [strip_of $index $total $chains]
    lset counts $strip [expr {[lindex $counts $strip] + 1}]
  }
  if {[lindex $counts $chain] > 0} { continue }
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set last_x [lindex $flops $last 0]
  set best -1
  foreach index $resettable {
    if {[lindex $counts [strip_of $index $total $chains]] < 2} { continue }
    set distance [expr {abs([lindex $flops $index 0] - $last_x)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} { error "scan: no flop with a working reset to end chain $chain on" }
  set moved [lindex $flops $best]
  lset flops $best [lindex $flops $last]
  lset flops $last $moved
  set resettable [lreplace $resettable [lsearch -exact $resettable $best] [lsearch -exact $resettable $best] $last]
  puts "scan: chain $chain ends on [[lindex $moved 2] getName], taken from another strip"
}

set lengths {}
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [branch_walk [lrange $strip 0 [expr {$half - 1}]] $bonus 0] \
    [branch_walk [lrange $strip $half end] $bonus 1]]

  # Each chain ends on a flop with a working reset, so that scan_out is known right
  # after reset, and never on the reset synchronizer
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index 2]
    if {[has_reset $inst] && ![string match *reset_sync* [$inst getName]]} { break }
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index 3] ne [lindex $order [expr {$index - 1}] 3]} { incr crossings }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SCD]
    set tie_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    set previous [[$inst findITerm Q] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
  lappend lengths [llength $order]
}
puts "scan: $chains chains of [join $lengths { }] flops, $crossings links between clock branches"
