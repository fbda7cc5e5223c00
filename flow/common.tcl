source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]
set flow_build $::env(FLOW_BUILD)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc read_libraries {} {
  global corners cell_libs macro_masters macro_suffix pdk_ref
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_libs($corner)
    foreach master $macro_masters {
      read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${master}_$macro_suffix($corner).lib
    }
  }
}

proc set_wire_estimates {} {
  global layer_rc
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Lines of a flow table, comments and blank lines dropped
proc read_table {name} {
  global flow_dir
  set handle [open [file join $flow_dir $name]]
  set rows {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend rows $line }
  }
  close $handle
  return $rows
}

proc open_stage {database} {
  global flow_build
  read_libraries
  read_db $flow_build/$database
  read_sdc $::env(FLOW_SDC)
  set_wire_estimates
}
