# Setup timing at the slow corner by path class
set report $flow_build/timing_place.rpt
set summary $flow_build/timing_place_summary.rpt
file delete $report $summary

proc registers_like {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

set macros {}
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gate_pins [get_pins [$inst getName]/GATE] }
}

set classes [list \
  "all"                     {} \
  "SRAM reads"              [list -from $macros] \
  "SRAM writes"             [list -to $macros] \
  "twiddle multipliers"     [list -to [registers_like $::env(TWIDDLE_PATTERN)]] \
  "conjugate multipliers"   [list -to [registers_like $::env(CONJ_PATTERN)]] \
  "clock-gate enables"      [list -to $gate_pins] \
  "input ports"             [list -from [all_inputs -no_clocks]] \
  "output ports"            [list -to [all_outputs]] \
]

set table [open $summary w]
foreach {name filter} $classes {
  set empty 0
  foreach {option objects} $filter { if {![llength $objects]} { set empty 1 } }
  set handle [open $report a]
  puts $handle "\n==== $name\n"
  puts $table "\n==== $name"
  if {$empty} {
    puts $handle "no object matches this class"
    puts $table "no object matches this class"
    close $handle
    continue
  }
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
    {*}$filter >> $report
  close $table
  report_checks -path_delay max -scenes slow -group_path_count 1 -format summary -digits 3 {*}$filter >> $summary
  set table [open $summary a]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $table ""
puts $table [format "setup WNS %.3f ns, TNS %.3f ns at slow" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $table [format "hold worst %.3f ns at fast, %.3f ns at slow, before the clock tree" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] [expr {1e9 * [sta::worst_slack_scene $slow min]}]]
close $table

set handle [open $summary]
puts [read $handle]
close $handle
