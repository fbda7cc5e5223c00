# Paths through the hold buffers of a finished layout, for scripts/repair_report.py
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(REPORT_DB)
read_spef -corner slow $::env(REPORT_SPEF_SLOW)
read_spef -corner fast $::env(REPORT_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set handle [open $::env(REPORT_OUT) w]

proc json_checks {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format json -digits 4
  return [sta::redirect_string_end]
}

# Worst setup path between registers, functional mode
puts $handle "setup"
puts $handle [json_checks -path_delay max -corner slow -path_group clk]

# Hold at the fast corner with scan_en free, as the flow repairs it
unset_case_analysis [get_ports scan_en]
set count 0
foreach inst [get_cells {hold* scan_hold*}] {
  set name [get_full_name $inst]
  if {![regexp {^(scan_)?hold[0-9]+$} $name]} continue
  set output [get_pins $name/X]
  puts $handle "buffer $name"
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    puts $handle "endpoint [get_full_name $pin]"
  }
  puts $handle [json_checks -through $output -path_delay min -corner fast]
  incr count
}

# Every endpoint behind the buffers asked for by name
foreach name $::env(REPORT_FOCUS) {
  puts $handle "focus $name"
  puts $handle [json_checks -through [get_pins $name/X] -path_delay min -corner fast \
    -group_path_count 20 -endpoint_path_count 1]
}
puts $handle "end $count"
close $handle
