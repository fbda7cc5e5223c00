# Spare cells for metal-only changes, in clusters spread like the logic
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_kinds {
  inv_2 sg13g2_inv_2
  inv_2 sg13g2_inv_2
  buf_2 sg13g2_buf_2
  buf_2 sg13g2_buf_2
  nand2 sg13g2_nand2_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  nor2 sg13g2_nor2_1
  a21oi sg13g2_a21oi_1
  a22oi sg13g2_a22oi_1
  mux2 sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}

# Anchors
# The placed cells are taken bin by bin (100 um bins, rows of bins from the south, each
# row in turn from the west and from the east) and the cluster anchors sampled evenly
# from that order, so that each region gets clusters in proportion to its cells.
set bin [expr {100 * $dbu}]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $bin}]
  set column [expr {$x / $bin}]
  if {$row % 2} { set column [expr {-$column}] }
  lappend cells [list $row $column $x $y]
}
set cells [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $cells]]]
set anchors {}
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  lassign [lindex $cells [expr {(2 * $cluster + 1) * [llength $cells] / (2 * $spare_clusters)}]] row column x y
  lappend anchors [list $x $y]
}

proc new_tie {block name master} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
  return [list $inst $net]
}

# Clusters
# Cells stand side by side from the anchor, in rows of about 40 um, and detailed
# placement spreads them. Every input is tied, the flop's reset pin high and all other
# inputs low (its clock, scan enable and scan input too), at most eight pins a tie. The
# outputs stay open. The flop is made after stitching, so it stays off the chains, and
# its tied clock keeps it off the tree.
set row_height [expr {round(3.78 * $dbu)}]
set row_width [expr {40 * $dbu}]
set spare_count 0
set cluster 0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y
  set prefix [format "spare_%02d" $cluster]
  set x $anchor_x
  set y $anchor_y
  set ties {}
  set low_net NULL
  set low_loads 0
  set high_net NULL
  set index 0
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    if {$x - $anchor_x + [$master getWidth] > $row_width} {
      set x $anchor_x
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        if {$high_net eq "NULL"} {
          lassign [new_tie $block ${prefix}_tiehi sg13g2_tiehi] tie high_net
          lappend ties $tie
        }
        $iterm connect $high_net
        continue
      }
      if {$low_net eq "NULL" || $low_loads == $tie_fanout} {
        lassign [new_tie $block ${prefix}_tielo_[llength $ties] sg13g2_tielo] tie low_net
        lappend ties $tie
        set low_loads 0
      }
      $iterm connect $low_net
      incr low_loads
    }
    incr index
    incr spare_count
  }
  foreach tie $ties {
    set master [$tie getMaster]
    if {$x - $anchor_x + [$master getWidth] > $row_width} {
      set x $anchor_x
      set y [expr {$y + $row_height}]
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
  }
  incr cluster
}

# Dont-touch, so that repair leaves the spares alone. global_connect skips cells that are
# dont-touch, so the supplies are connected first. The flops stay free, because a
# dont-touch flop stops the tree builder (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* $master] && ![string match sg13g2_sdf* $master]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $spare_count cells in $spare_clusters clusters"
