read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog build/flow/views/ddm.v
link_design ddm
set ::clock_tree_built 1
read_sdc constraints/ddm_func.sdc
read_spef build/checks/power/nominal.spef
read_saif -scope activity_window/bench/dut tests/cases/checks/report_no_saif/workload.saif
puts "RUN workload"
report_power -digits 6
read_saif -scope activity_window/bench/dut build/checks/power/open_service.saif
puts "RUN open_service"
report_power -digits 6
read_saif -scope activity_window/bench/dut build/checks/power/idle.saif
puts "RUN idle"
report_power -digits 6
