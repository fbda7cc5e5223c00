# Clock arrivals at the flops and macros of a loaded design with propagated clocks

# Arrival of the rising clock at a pin, midway between early and late, in ns
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flip-flops only: macros and clock gates are no sinks of the register tree
proc flop_cells {} {
  set found {}
  foreach cell [all_registers -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
    # spare flops, clock tied low
    if {[string match spare_* [get_full_name $cell]]} continue
    lappend found $cell
  }
  return $found
}

proc clock_pin_of {cell} {
  return [get_pins [get_full_name $cell]/CLK]
}

proc macro_clock_pins {inst} {
  set pins {}
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

# Flops that drive a macro's inputs and the capture register behind its outputs
proc interface_flops {inst} {
  set flops [dict create]
  foreach cell [flop_cells] { dict set flops [get_full_name $cell] 1 }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} { lappend outputs $pin } else { lappend inputs $pin }
  }
  set found {}
  foreach cell [concat \
      [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $flops $name]} { dict set found $name $cell }
  }
  return [dict values $found]
}

# Flops that launch to or capture from a port
proc port_flops {} {
  set flops [dict create]
  foreach cell [flop_cells] { dict set flops [get_full_name $cell] 1 }
  set found {}
  foreach cell [concat \
      [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $flops $name]} { dict set found $name $cell }
  }
  return [dict values $found]
}

proc write_clock_report {path corners} {
  set block [ord::get_db_block]
  set flops [flop_cells]
  set port_cells [port_flops]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set handle [open $path w]
  puts $handle [format "%-6s %6s %8s %8s %8s %8s %10s" corner flops min mean max skew "port worst"]
  foreach corner $corners {
    set times {}
    foreach cell $flops {
      set time [clock_arrival [clock_pin_of $cell] $corner]
      if {$time ne ""} { lappend times $time }
    }
    set average [mean $times]
    set port_off 0.0
    foreach cell $port_cells {
      set time [clock_arrival [clock_pin_of $cell] $corner]
      if {$time ne ""} { set port_off [expr {max($port_off, abs($time - $average))}] }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $handle [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f %10.3f" \
      $corner [llength $times] $low $average $high [expr {$high - $low}] $port_off]
  }
  puts $handle [format "\nPort worst is the largest distance from the mean of any of the %d port flops." [llength $port_cells]]

  # Clock pin slews, the worst over the corners loaded
  set slews {}
  foreach cell $flops { lappend slews [list [get_property [clock_pin_of $cell] slew_max] [get_full_name $cell]] }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews { if {[lindex $entry 0] > 0.15} { incr over } }
  puts $handle [format "Worst flop clock slew %.3f ns (%s), %d flops over 0.15 ns." \
    {*}[lindex $slews 0] $over]

  puts $handle [format "\n%-38s %-6s %6s %8s %8s %8s" "macro pin" corner flops "at pin" "at flops" advance]
  foreach inst $macros {
    set cells [interface_flops $inst]
    foreach corner $corners {
      set times {}
      foreach cell $cells { lappend times [clock_arrival [clock_pin_of $cell] $corner] }
      foreach iterm [macro_clock_pins $inst] {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set at [clock_arrival $pin $corner]
        if {$at eq ""} {
          puts $handle [format "%-38s %-6s %6d %8s" [get_full_name $pin] $corner [llength $cells] "no clock"]
          continue
        }
        puts $handle [format "%-38s %-6s %6d %8.3f %8.3f %8.3f" [get_full_name $pin] $corner [llength $cells] \
          $at [mean $times] [expr {[mean $times] - $at}]]
      }
    }
  }
  close $handle
  set handle [open $path]
  puts [read $handle]
  close $handle
}
