# Extraction of the loaded layout, shared by the ECO stage and the views, so that the ECO
# repairs against the parasitics that the views hand off.
# The kit ships nominal rules only. Their capacitance is scaled to the spread of the kit's
# other rule sets, 1.12 for slow (max RC) and 0.88 for fast (min RC). The files are
# PREFIX_slow.spef and PREFIX_fast.spef; the result is a dict from corner to file.
proc write_corner_spefs {prefix} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set raw ${prefix}_nominal.spef
  write_spef $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle
  # one fixed date, as in the GDS, so that the files repeat from an empty build
  regsub {\*DATE "[^"]*"} $text {*DATE "00:00:00 Saturday January 1, 2000"} text
  set files [dict create]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file ${prefix}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    dict set files $corner $file
  }
  file delete $raw
  return $files
}
