yosys -import

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set out $::env(FLOW_BUILD)
set fft_points [expr {[info exists ::env(FFT_POINTS)] ? $::env(FFT_POINTS) : 128}]
set period_ps [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 8145}]
set abc_mode [expr {[info exists ::env(ABC_MODE)] ? $::env(ABC_MODE) : "speed"}]

# Cells that neither ABC nor dfflibmap may pick
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_*
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Kit cells and macros as black boxes
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
foreach master $macro_masters {
  read_liberty -lib -overwrite -setattr liberty_cell $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# RTL
set top [string trim [exec python3 $::env(FLOW_DIR)/design_files.py $::env(DESIGN_JSON) --top]]
set files [split [string trim [exec python3 $::env(FLOW_DIR)/design_files.py $::env(DESIGN_JSON)]] "\n"]
set includes {}
foreach dir [split [string trim [exec python3 $::env(FLOW_DIR)/design_files.py $::env(DESIGN_JSON) --inc]] "\n"] {
  if {$dir ne ""} { lappend includes -I $dir }
}
set blackboxes {}
foreach master [concat $macro_masters sg13g2_slgcp_1] { lappend blackboxes --blackboxed-module $master }
read_slang -D SYNTHESIS --top $top -G FFT_POINTS=$fft_points {*}$includes {*}$blackboxes {*}$files
setattr -unset init
hierarchy -check -top $top

# Instantiated macros and clock gates stay as they are
select -set kept t:RM_IHPSG13_* t:sg13g2_slgcp_1
setattr -set keep 1 @kept
select -clear

# Generic synthesis, flat
synth -top $top -flatten -booth -run :fine -extra-map +/choices/kogge-stone.v
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Register names for equivalence
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Flops, all with an asynchronous reset; the others get a tied one
dfflibmap -liberty $cell_lib {*}$dont_use_args \
  -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf* -dont_use sg13g2_dl*
opt

# Scan flops, enable on scan_en, scan data tied low until the chains are stitched
set scan_map [open $out/scan_map.v w]
puts $scan_map {module sg13g2_dfrbpq_1 (input D, input CLK, input RESET_B, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q));
endmodule}
close $scan_map
techmap -map $out/scan_map.v t:sg13g2_dfrbpq_1
set flops [split [string trim [tee -q -s result.string select -list $top/t:sg13g2_sdfrbpq_1]] "\n"]
foreach flop $flops {
  connect -port [string range $flop [expr {[string first / $flop] + 1}] end] SCE scan_en
}
puts "scan enable tied to [llength $flops] flops"

# Logic. The delay script is the default: on this design it left -0.43 ns of setup slack
# after placement where the area script left -1.55 ns, for 5% more logic area.
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
if {$abc_mode eq "area"} {
  set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
} else {
  set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
}
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D $period_ps
splitnets
opt_clean -purge

# Tie cells, one for each constant pin
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
file copy -force $out/synth.v $out/1_synth.v

# Cell report; buffers are ABC's and go at the floorplan, ties on SCD go at stitching
proc cells_in {selection} {
  global cell_lib top
  set text [tee -q -s result.string stat -liberty $cell_lib {*}$selection]
  set count 0
  set area 0.0
  regexp {(\d+)\s+(?:[-0-9.E+]+\s+)?cells\n} $text -> count
  regexp "Chip area for module '\\\\$top': (\[0-9.\]+)" $text -> area
  return [list $count $area]
}
select -set all_cells $top/t:*
select -set macros $top/t:RM_IHPSG13_*
select -set buffers $top/t:sg13g2_buf_*
select -set scan_ties $top/t:sg13g2_tielo {%x:+[L_LO]} $top/t:sg13g2_sdfrbpq_1 {%x:+[SCD]} %i {%x:+[L_LO]} $top/t:sg13g2_tielo %i
select -set ties $top/t:sg13g2_tie*
select -set flops $top/t:sg13g2_sdfrbpq_*
select -set gates $top/t:sg13g2_slgcp_1
select -set logic @all_cells @macros %d @buffers %d @ties %d
set report [open $out/synth_cells.rpt w]
puts $report [format "%-36s %8s %14s" group cells "area um2"]
foreach {label selection} {
  "all cells"                          @all_cells
  "macros (area from LEF at floorplan)" @macros
  "synthesis buffers"                  @buffers
  "ties"                               @ties
  "  of which on scan inputs"          @scan_ties
  "flops (scan)"                       @flops
  "clock gates"                        @gates
  "logic without buffers and ties"     @logic
} {
  lassign [cells_in $selection] count area
  puts $report [format "%-36s %8d %14.1f" $label $count $area]
}
close $report
