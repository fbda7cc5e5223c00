source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_build/5_eco.odb

# Fill
# Plain fill only, because the decap cells break M1.b next to routed Metal1.
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A one-site filler at the end of a row leaves, with its neighbour across the row edge, a
# p+ island under the kit's minimum area (pSD.k in run 03, at the east core edge), so the
# last site of such a row stays empty.
set block [ord::get_db_block]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [list [$box xMin] [$box yMin]] 1
  dict set row_ends [list [$box xMax] [$box yMin]] 1
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} continue
  set box [$inst getBBox]
  if {[dict exists $row_ends [list [$box xMin] [$box yMin]]] || [dict exists $row_ends [list [$box xMax] [$box yMin]]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fill: $removed one-site fillers taken from row ends"
check_placement -verbose
global_connect

# Final database and DEF, written before extraction drops the router's patches
write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def

# GDS
set stream_def $flow_build/6_final.def
set stream_gds $flow_build/6_final.gds
set stream_picture $flow_build/final.png
source $flow_dir/stream.tcl
