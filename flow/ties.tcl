# Shared tie cells: nearby flop reset pins, and neighbouring constant pins of a macro
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set reset_span [expr {50 * $dbu}]
set macro_span [expr {60 * $dbu}]

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tie_loads {inst} {
  set output [tie_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  return $loads
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

proc half_perimeter {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Ties by what they hold, with their pins and net lengths, into the log and a report
proc tie_report {label path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {"flop reset" "macro" "spare" "other"}
  foreach kind $kinds {
    set ties($kind) 0
    set pins($kind) 0
    set lengths($kind) {}
  }
  set most 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads [tie_loads $inst]
    set kind other
    if {[string match spare_* [$inst getName]]} {
      set kind spare
    } elseif {[llength $loads]} {
      set resets 0
      set macros 0
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
        if {[[[$iterm getInst] getMaster] isBlock]} { incr macros }
      }
      if {$resets == [llength $loads]} { set kind "flop reset" }
      if {$macros == [llength $loads]} { set kind macro }
    }
    set points [list [pin_xy [tie_output $inst]]]
    foreach iterm $loads { lappend points [pin_xy $iterm] }
    incr ties($kind)
    incr pins($kind) [llength $loads]
    lappend lengths($kind) [expr {[half_perimeter $points] / double($dbu)}]
    set most [expr {max($most, [llength $loads])}]
  }
  set handle [open $path a]
  set lines [list "ties $label" [format "%-11s %6s %6s %12s %12s %12s" kind ties pins "HPWL median" "HPWL 90%" "HPWL max"]]
  set total 0
  foreach kind $kinds {
    set sorted [lsort -real $lengths($kind)]
    set count [llength $sorted]
    incr total $ties($kind)
    if {$count} {
      lappend lines [format "%-11s %6d %6d %12.1f %12.1f %12.1f" $kind $ties($kind) $pins($kind) \
        [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
    } else {
      lappend lines [format "%-11s %6d %6d %12s %12s %12s" $kind 0 0 - - -]
    }
  }
  lappend lines "total $total ties, largest fanout $most" ""
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Moves the loads of the other ties onto the first one, which stands at the given point
proc share_tie {group x y} {
  set keep [lindex $group 0]
  set net [[tie_output $keep] getNet]
  foreach tie [lrange $group 1 end] {
    set old [[tie_output $tie] getNet]
    foreach iterm [tie_loads $tie] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
  set master [$keep getMaster]
  $keep setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $keep setPlacementStatus PLACED
}

tie_report "before sharing" $flow_build/ties.rpt

# Ties with one load each, sorted by the load
set resets {}
set macro_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set loads [tie_loads $inst]
  if {[llength $loads] != 1} continue
  set iterm [lindex $loads 0]
  set load [$iterm getInst]
  lassign [pin_xy $iterm] x y
  if {[[$load getMaster] isBlock]} {
    dict lappend macro_pins [list [$load getName] $master] [list $x $y $inst]
  } elseif {$master eq "sg13g2_tiehi" && [[$iterm getMTerm] getName] eq "RESET_B"} {
    lappend resets [list $x $y $inst]
  }
}

# Reset pins
# Each group takes the nearest free pins around its first one while the group fits in
# 50 um of half perimeter. The pins are binned at that size, so only the bins around
# the first pin are searched.
set bins [dict create]
foreach pin $resets {
  lassign $pin x y
  dict lappend bins [list [expr {$x / $reset_span}] [expr {$y / $reset_span}]] $pin
}
set taken [dict create]
set reset_groups 0
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $resets]] {
  set seed [lindex $pin 2]
  if {[dict exists $taken $seed]} continue
  lassign $pin seed_x seed_y
  set column [expr {$seed_x / $reset_span}]
  set row [expr {$seed_y / $reset_span}]
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        lassign $other x y inst
        if {$inst eq $seed || [dict exists $taken $inst]} continue
        lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $x $y $inst]
      }
    }
  }
  set points [list [list $seed_x $seed_y]]
  set group [list $seed]
  dict set taken $seed 1
  foreach other [lsort -integer -index 0 $near] {
    if {[llength $group] >= $tie_fanout} break
    lassign $other distance x y inst
    if {[half_perimeter [concat $points [list [list $x $y]]]] > $reset_span} continue
    lappend points [list $x $y]
    lappend group $inst
    dict set taken $inst 1
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  share_tie $group [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  incr reset_groups
}
puts "ties: [llength $resets] flop reset pins on $reset_groups ties"

# Macro pins
# Pins of one value on one macro are taken west to east, a group ending at eight pins or
# 60 um along the pin edge. The kept tie moves to the middle of its pins and stays above
# the pin halo, where the placer put it.
set macro_groups 0
set macro_count 0
dict for {key pins} $macro_pins {
  set macro [$block findInst [lindex $key 0]]
  set box [$macro getBBox]
  set floor [expr {[$box yMax] + round($macro_halo * $dbu)}]
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {[llength $group] == $tie_fanout || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $macro_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group
  foreach group $groups {
    set sum 0
    foreach pin $group { incr sum [lindex $pin 0] }
    set middle [expr {$sum / [llength $group]}]
    set best {}
    set ties {}
    foreach pin $group {
      set tie [lindex $pin 2]
      lassign [$tie getLocation] x y
      if {$best eq "" || abs($x - $middle) < $best_distance} {
        set best $tie
        set best_distance [expr {abs($x - $middle)}]
        set best_y $y
      }
      lappend ties $tie
    }
    set ties [concat [list $best] [lsearch -all -inline -not -exact $ties $best]]
    set height [[$best getMaster] getHeight]
    share_tie $ties $middle [expr {max($best_y, $floor) + $height / 2}]
    incr macro_groups
    incr macro_count [llength $group]
  }
}
puts "ties: $macro_count macro pins on $macro_groups ties"
