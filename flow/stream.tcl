# GDS of a final database's DEF, with fixed dates, its counts of vias and pins, and the layout
# picture; the caller sets stream_def, stream_gds and stream_picture
# The LEF and map paths in the technology file are absolute, because KLayout reads relative
# ones from the DEF's folder and would otherwise stream the signal wires without their vias.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handle [open $platform/sg13g2.lyt]
set technology [read $handle]
close $handle
set lefs $tech_lef
lappend lefs $cell_lef
set gds_files [list $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend lefs $pdk_ref/sg13g2_sram/lef/$master.lef
  lappend gds_files $pdk_ref/sg13g2_sram/gds/$master.gds
}
set entries ""
foreach lef $lefs { append entries "<lef-files>[file normalize $lef]</lef-files>" }
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
regsub {<map-file>.*?</map-file>} $technology "<map-file>$platform/sg13g2.map</map-file>" technology
set handle [open $flow_build/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# The SRAM libraries hold empty placeholder cells of their bit array
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set start [clock seconds]
exec klayout -zz -rd design_name=$top_cell -rd in_def=[file normalize $stream_def] \
  -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
  -rd out_file=[file normalize $stream_gds] -rd tech_file=[file normalize $flow_build/klayout.lyt] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "time: stream [expr {[clock seconds] - $start}] s"

# The stream writer stamps the library and each structure with the time of the build, so
# the dates are set to one fixed date to make the GDS repeat from an empty build.
puts [exec python3 scripts/gds_fixed_date.py $stream_gds]

# Vias, pins and labels of the top cell, by GDS layer and datatype
set count_script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
print(f"gds: {vias} via instances in the top cell")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = top.shapes(index)
    if info.datatype in (2, 25) and shapes.size():
        print(f"gds: layer {info.layer}/{info.datatype}, {shapes.size()} shapes in the top cell")
}
puts [exec $::env(PYTHON_EXE) -c $count_script $stream_gds]

# Layout picture
set picture_script {
import sys
import klayout.lay as lay
view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.load_layer_props(sys.argv[2])
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(sys.argv[3], 2400, 1250)
}
exec $::env(PYTHON_EXE) -c $picture_script $stream_gds $platform/sg13g2.lyp $stream_picture
