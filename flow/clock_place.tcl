# Places of clock sinks and the gate above a clock pin, for the tree stage and the ECO

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks halved along their longer side until each group spans at most limit (dbu) and holds
# at most eight
proc split_sinks {iterms limit} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ($width + $height <= $limit && [llength $iterms] <= 8)} { return [list $iterms] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [center_of $a] $axis] - [lindex [center_of $b] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# The clock gate that drives a clock pin through buffers and delay cells, or ""
proc gate_above {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  return ""
}
