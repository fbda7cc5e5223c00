source [file join [file dirname [info script]] common.tcl]

open_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers go; repair buffers the nets again after placement
remove_buffers

# Starting utilization at the frozen outline. The ties on the scan inputs are left out: stitching
# replaces them with the chain, and counting them would shift the utilization later.
set cell_area 0.0
set macro_area 0.0
set scan_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] eq "sg13g2_tielo"} {
    set loads [lsearch -all -inline -not [[[$inst findITerm L_LO] getNet] getITerms] [$inst findITerm L_LO]]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SCD"} {
      incr scan_ties
      continue
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "outline: $scan_ties ties on scan inputs left out"

# Frozen outline
lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "outline: cells %.0f um2 + macros %.0f um2 = %.0f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um (frozen), starting utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros, three tiers with their pins facing north
set tiers {north {} middle {} south {}}
foreach row [read_table macros.cfg] {
  lassign $row tier master pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master $pattern matches [llength $found] instances"
  }
  dict lappend tiers $tier [lindex $found 0]
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[$master getLib] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[$master getLib] getDbUnitsPerMicron])}]
}
proc tier_height {insts} {
  set tallest 0.0
  foreach inst $insts { set tallest [expr {max($tallest, [height_of $inst])}] }
  return $tallest
}
proc snap {value pitch} { return [expr {$pitch * floor($value / $pitch + 1e-9)}] }

set spare [expr {$core_height - [tier_height [dict get $tiers north]] \
  - [tier_height [dict get $tiers middle]] - [tier_height [dict get $tiers south]]}]
# Equal thirds, unless the level gives each band its share of the height
if {[info exists band_shares]} {
  foreach name {north middle south} share $band_shares { set band($name) [expr {$spare * $share}] }
  puts [format "macros: %.2f um of height left, north band %.2f, middle channel %.2f, south channel %.2f um" \
    $spare $band(north) $band(middle) $band(south)]
} else {
  foreach name {north middle south} { set band($name) [expr {$spare / 3.0}] }
  puts [format "macros: %.2f um of height left for the north band and two channels, %.2f um each" $spare $band(north)]
}
foreach name {north middle south} {
  if {$band($name) < $min_channel + $macro_halo} {
    error "floorplan: the $name band of $band($name) um leaves no room for the $macro_halo um pin halo and $min_channel um of logic"
  }
}

# Upper tiers hang from their pin edges, centered, with fixed gaps for vertical routes
set site_width 0.48
set row_height 3.78
set pin_edge(north) [expr {$core_top - $band(north)}]
set pin_edge(middle) [expr {$pin_edge(north) - [tier_height [dict get $tiers north]] - $band(middle)}]
set placed {}
foreach tier {north middle} {
  set insts [dict get $tiers $tier]
  set row_width [expr {$macro_gap * ([llength $insts] - 1)}]
  foreach inst $insts { set row_width [expr {$row_width + [width_of $inst]}] }
  set x [expr {$core_left + ($core_width - $row_width) / 2.0}]
  if {$x < $core_left} { error "floorplan: the $tier tier is [expr {-2 * ($x - $core_left)}] um too wide" }
  foreach inst $insts {
    set x0 [snap $x $site_width]
    set y0 [expr {$core_bottom + [snap [expr {$pin_edge($tier) - [height_of $inst] - $core_bottom}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation MX
    lappend placed $tier $inst
    set x [expr {$x + [width_of $inst] + $macro_gap}]
  }
}

# South tier flush with the south edge, at the corners, which leaves the middle free for pins
lassign [dict get $tiers south] west east
place_macro -macro_name [$west getName] -location [list $core_left $core_bottom] -orientation MX
# place_macro moves a macro by up to a track to line its pins up, so leave one spare
set x0 [snap [expr {$core_left + $core_width - [width_of $east] - 1.0}] $site_width]
place_macro -macro_name [$east getName] -location [list $x0 $core_bottom] -orientation MX
lappend placed south $west south $east

foreach {tier inst} $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-7s %-34s %-40s (%.2f %.2f) (%.2f %.2f) %s" $tier [[$inst getMaster] getName] [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# Rows stop at the macros
# Rows stop 2.88 um (six sites) from a macro side: at 1.92 um the cells' n-well stood 1.74 um
# from the macro's, under the 1.8 um that NW.b1 asks between wells of different nets (run 03).
# Above and below a macro they stop a row height away: at 1.89 um, a cell just past a macro's
# top corner, in the first row above it, broke the same rule diagonally (run 05).
cut_rows -halo_width_x 2.88 -halo_width_y 3.78

# Keep-outs: the pin edge of each macro, and the gaps between macros of the upper tiers
foreach {tier inst} $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($macro_halo * $dbu)}]
}
foreach tier {north middle} {
  set insts [dict get $tiers $tier]
  for {set i 1} {$i < [llength $insts]} {incr i} {
    set left [[lindex $insts [expr {$i - 1}]] getBBox]
    set right [[lindex $insts $i] getBBox]
    set gap [odb::dbBlockage_create $block [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
      [$right xMin] [expr {max([$left yMax], [$right yMax])}]]
    $gap setSoft
  }
}

# Pins, in the committed order
set pins {north {} south {}}
foreach row [read_table $pin_file] {
  set edge [lindex $row 0]
  foreach item [lrange $row 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { dict lappend pins $edge "$bus\[$bit\]" }
    } else {
      dict lappend pins $edge $item
    }
  }
}
set placed_ports [llength [concat {*}[dict values $pins]]]
if {$placed_ports != [llength [$block getBTerms]]} {
  error "floorplan: $pin_file names $placed_ports pins, the netlist has [llength [$block getBTerms]]"
}

set track 0.48
set west_box [$west getBBox]
set east_box [$east getBBox]
set stretch(north) [list [expr {$core_left + 20.0}] [expr {$core_left + $core_width - 20.0}]]
set stretch(south) [list [expr {[$west_box xMax] / double($dbu) + 20.0}] [expr {[$east_box xMin] / double($dbu) - 20.0}]]
foreach edge {north south} {
  set names [dict get $pins $edge]
  lassign $stretch($edge) from to
  set pitch [snap [expr {($to - $from) / ([llength $names] + 1)}] $track]
  set x [snap [expr {$from + ($to - $from - $pitch * ([llength $names] - 1)) / 2.0}] $track]
  set y [expr {$edge eq "north" ? $die_top : $die_bottom}]
  puts [format "pins: %d on the %s edge from x %.2f at a pitch of %.2f um" [llength $names] $edge $x $pitch]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size {0.20 1.00} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

write_db $flow_build/2_floorplan.odb
