source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}
proc verdict {name ok detail} {
  global results
  lappend results [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Constraints: every name in the SDC matches an object
tee -quiet -file $flow_build/check_sdc.log "read_sdc $::env(FLOW_SDC)"
set handle [open $flow_build/check_sdc.log]
set unmatched [regexp -all -line {^.*(WARNING|ERROR) STA-.*$} [read $handle]]
close $handle
verdict "sdc objects" [expr {$unmatched == 0}] "$unmatched STA warnings while reading $::env(FLOW_SDC)"
set_wire_estimates
estimate_parasitics -placement

# Every endpoint constrained
tee -quiet -file $flow_build/check_setup.log { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set handle [open $flow_build/check_setup.log]
set setup_text [string trim [read $handle]]
close $handle

# Spare flops have their clock tied low on purpose. Their pins leave check_setup's list
# of unclocked pins only where the clock net is driven by an sg13g2_tielo.
set kept {}
set unclocked {}
set spare_clocks 0
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {unclocked register/latch pins} $line]} {
    set section unclocked
    continue
  }
  if {![regexp {^\s} $line]} { set section "" }
  if {$section eq "unclocked"} {
    set name [string trim $line]
    set inst [$block findInst [file dirname $name]]
    if {[string match spare_* [file dirname $name]] && $inst ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
        incr spare_clocks
        continue
      }
    }
    lappend unclocked $line
    continue
  }
  lappend kept $line
}
if {[llength $unclocked]} {
  lappend kept "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}$unclocked
}
set setup_text [string trim [join $kept "\n"]]
set spare_flops {}
set spare_wrong {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  lappend spare_flops $inst
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} { lappend spare_wrong [$inst getName] }
}
verdict "spare flop clocks" [expr {![llength $spare_wrong]}] \
  "[llength $spare_flops] spare flops, $spare_clocks left out of check_setup with their clock on an sg13g2_tielo [join [lrange $spare_wrong 0 4] {, }]"
set problems [llength [regexp -all -inline -line {^\S.*$} $setup_text]]
verdict "check_setup" [expr {$setup_text eq ""}] [expr {$setup_text eq "" ? "clean" : "$problems lines in check_setup.log"}]

# Legal placement
set placement_ok [expr {![catch {check_placement -verbose -report_file_name $flow_build/check_placement.rpt} message]}]
verdict "check_placement" $placement_ok [expr {$placement_ok ? "clean" : $message}]

# Macros inside the core, apart from each other, fixed
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict "macros" [expr {[llength $macros] == 8 && ![llength $bad]}] "[llength $macros] macros [join $bad {, }]"

# Supplies: every cell and macro on the grid, each net connected
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {![llength $floating]}] "[llength $floating] unconnected [lrange $floating 0 4]"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net -error_file $flow_build/check_grid_$net.rpt} message]}]
  verdict "power grid $net" $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

# Clock gates kept, flops scan-ready
set gates 0
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "sg13g2_slgcp_1"} { incr gates }
  if {[$master isSequential] && ![$master isBlock]} {
    if {[string match sg13g2_sdfrbpq_* $name]} { incr flops } elseif {$name ne "sg13g2_slgcp_1"} { lappend plain $name }
  }
}
set handle [open $flow_build/synth.v]
set synth_gates [regexp -all {\msg13g2_slgcp_1\s} [read $handle]]
close $handle
verdict "clock gates" [expr {$gates == $synth_gates && $gates > 0}] "$gates placed, $synth_gates in synth.v"
verdict "scan flops" [expr {![llength $plain] && $flops > 0}] "$flops sg13g2_sdfrbpq, [llength $plain] other sequential cells"

set failed [llength [lsearch -all $results FAIL*]]
set report [open $flow_build/check.rpt w]
puts $report [join $results "\n"]
puts $report [expr {$failed ? "FLOW CHECK FAIL ($failed)" : "FLOW CHECK PASS"}]
close $report
puts [join $results "\n"]
if {$failed} { exit 1 }
