# Need of each SRAM clock advance, from a tree before repair (4_1_tree.odb): the clock arrivals at
# both corners and the worst slacks of each macro's paths; a report for the level's settings,
# by the rule of the specification (SRAM interface timing, Chosen advance)
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

read_libraries
read_db $flow_build/4_1_tree.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_estimates
# the tree stage's scaled estimates
set_wire_rc -signal -resistance 3.8e-3 -capacitance 1.85e-4
set_wire_rc -clock -resistance 0.92e-3 -capacitance 1.56e-4
estimate_parasitics -placement

# Least advance of each macro type, set by the data hold at its pins at the slow corner, and the
# upper end of the window, the read-data hold of the window ring at the fast corner, as the
# report of the kit's Liberty gives them
set kit_report [exec python3 [file join [file dirname $flow_dir] scripts sram_timing.py]]
set least {}
foreach {line type value} [regexp -all -inline -line {^(\w+_\d+x\d+)\s+slow\s+.*\s([0-9.]+) \w+$} $kit_report] {
  dict set least RM_IHPSG13_${type}_c2_bm_bist $value
}
if {[dict size $least] != [llength $macro_masters] \
    || ![regexp {advance window [0-9.]+ to ([0-9.]+) ns} $kit_report -> window_top]} {
  error "sram_advance: the Liberty report gives no least advance for every macro type, or no window"
}
set margin 0.05
set tap_error 0.15

proc worst_slack_of {paths} {
  set worst 1e9
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  if {$worst == 1e9} { error "sram_advance: no path" }
  return $worst
}

set block [ord::get_db_block]
set handle [open $flow_build/sram_advance.rpt w]
puts $handle [format "%-32s %7s %7s %5s %8s %8s %8s %7s %7s %7s" \
  macro t0 "t0 fast" r "hold in" "hold in" "read" least need target]
puts $handle [format "%-32s %7s %7s %5s %8s %8s %8s %7s %7s %7s" \
  "" slow "" "" fast slow setup "" "" ""]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set cells [interface_flops $inst]
  foreach corner {slow fast} {
    set times {}
    foreach cell $cells { lappend times [clock_arrival [clock_pin_of $cell] $corner] }
    set at {}
    foreach iterm [macro_clock_pins $inst] {
      lappend at [clock_arrival [get_pins $name/[[$iterm getMTerm] getName]] $corner]
    }
    set advance($corner) [expr {[mean $times] - [mean $at]}]
  }
  set ratio [expr {$advance(fast) / $advance(slow)}]

  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
    } else {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set hold_fast [worst_slack_of [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 1]]
  set hold_slow [worst_slack_of [find_timing_paths -to $inputs -path_delay min -scenes slow -group_path_count 1]]
  set read_setup [worst_slack_of [find_timing_paths -through $outputs -path_delay max -scenes slow -group_path_count 1]]

  set floor [dict get $least [$master getName]]
  set need [expr {max($floor, $advance(slow) - ($hold_fast - $margin) / $ratio, \
    $advance(slow) - ($hold_slow - $margin), $advance(slow) - $read_setup)}]
  set target [expr {$need + $tap_error}]
  set flag [expr {$target > $window_top ? " over the window" : ""}]
  puts $handle [format "%-32s %7.3f %7.3f %5.2f %8.3f %8.3f %8.3f %7.3f %7.3f %7.2f%s" $name \
    $advance(slow) $advance(fast) $ratio $hold_fast $hold_slow $read_setup $floor $need $target $flag]
}
puts $handle [format "\nneed = max(least, t0 - (hold in fast - %.2f) / r, t0 - (hold in slow - %.2f), t0 - read setup)" $margin $margin]
puts $handle [format "target = need + %.2f, within the window up to %.3f ns" $tap_error $window_top]
close $handle
set handle [open $flow_build/sram_advance.rpt]
puts [read $handle]
close $handle
