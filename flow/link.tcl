source [file join [file dirname [info script]] common.tcl]

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}
read_verilog $flow_build/synth.v
link_design $top_cell
write_db $flow_build/1_synth.odb
