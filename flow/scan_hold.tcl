# Hold repair by kind of path, for the tree stage, global route and the ECO

# The scan flop's hold checks on D and SCD carry no condition in the kit's Liberty, so the
# shift paths (Q to the next flop's SCD) are timed in either state of scan_en. Left to
# repair_timing, their delay cells went on the shared Q net or at a functional D pin,
# where they also delay the functional paths. Each scan input under the margin gets its own
# delay cell instead, right at the pin, before the functional repair runs.
set scan_delay_cells {sg13g2_dlygate4sd1_1 0.09 sg13g2_dlygate4sd2_1 0.13 sg13g2_dlygate4sd3_1 1e9}

proc scan_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm SCD]
    }
  }
  return $pins
}

# Worst hold slack of each scan input over both states of scan_en
proc scan_hold_slacks {pins} {
  set scan_enable [get_ports scan_en]
  set slacks [dict create]
  foreach value {1 0} {
    set_case_analysis $value $scan_enable
    foreach iterm $pins {
      set slack [get_property [get_pins [[$iterm getInst] getName]/SCD] slack_min]
      if {![string is double -strict $slack]} { error "scan hold: no hold slack at [[$iterm getInst] getName]/SCD" }
      if {![dict exists $slacks $iterm] || $slack < [dict get $slacks $iterm]} { dict set slacks $iterm $slack }
    }
  }
  return $slacks
}

proc repair_scan_hold {margin parasitics} {
  global scan_delay_cells
  set pins [scan_inputs]
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set short {}
    dict for {iterm slack} [scan_hold_slacks $pins] {
      if {$slack < $margin} { lappend short $iterm $slack }
    }
    puts [format "scan hold: round %d, %d scan inputs under %.3f ns" $round [expr {[llength $short] / 2}] $margin]
    if {![llength $short]} break
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {iterm slack} $short {
      foreach {cell reach} $scan_delay_cells {
        if {$margin - $slack <= $reach} break
      }
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [[$iterm getInst] getName]/SCD] \
        -buffer_name scan_hold -net_name scan_hold_net \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      incr added
    }
    if {$parasitics ne ""} { estimate_parasitics -$parasitics }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $short]} { error "scan hold: [expr {[llength $short] / 2}] scan inputs still under the margin" }
  puts "scan hold: $added delay cells at scan inputs"
}

# Scan inputs first, then the functional paths with scan_en held low, then the scan inputs
# again for any that the functional cells moved
proc repair_hold {margin parasitics} {
  set start [clock seconds]
  repair_scan_hold $margin $parasitics
  repair_timing -hold -hold_margin $margin
  if {$parasitics ne ""} { estimate_parasitics -$parasitics }
  repair_scan_hold $margin $parasitics
  puts "time: hold repair [expr {[clock seconds] - $start}] s"
}
