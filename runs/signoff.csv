name,figure,value
ddm,bench_window_cycles,672
ddm,bench_window_latency_cycles,1071
ddm,cell_area_um2,805392
ddm,core_area_um2,3.26197e+06
ddm,die_area_um2,3.34609e+06
ddm,excepted_endpoints,1912
ddm,exceptions,8
ddm,hold_slack_ns,0.069985
ddm,max_delays_ns,58.145
ddm,period_ns,8.145
ddm,power_mw,40.8654
ddm,setup_slack_ns,0.253044
ddm,synth_cells,85351
ddm,timed_endpoints,24580
ddm,wire_length_um,2.5774e+06
ddm256,bench_window_cycles,1344
ddm256,bench_window_latency_cycles,2097
ddm256,cell_area_um2,1.03548e+06
ddm256,core_area_um2,3.68805e+06
ddm256,die_area_um2,3.77751e+06
ddm256,excepted_endpoints,2048
ddm256,exceptions,8
ddm256,hold_slack_ns,0.060144
ddm256,max_delays_ns,58.145
ddm256,period_ns,8.145
ddm256,power_mw,52.0826
ddm256,setup_slack_ns,0.206195
ddm256,synth_cells,101198
ddm256,timed_endpoints,34642
ddm256,wire_length_um,3.29385e+06
ddm_eco1,bench_window_cycles,672
ddm_eco1,bench_window_latency_cycles,1071
ddm_eco1,cell_area_um2,789816
ddm_eco1,core_area_um2,3.26197e+06
ddm_eco1,die_area_um2,3.34609e+06
ddm_eco1,excepted_endpoints,1912
ddm_eco1,exceptions,8
ddm_eco1,hold_slack_ns,0.062991
ddm_eco1,max_delays_ns,58.145
ddm_eco1,period_ns,8.145
ddm_eco1,power_mw,40.4227
ddm_eco1,setup_slack_ns,0.240956
ddm_eco1,synth_cells,83967
ddm_eco1,timed_endpoints,24580
ddm_eco1,wire_length_um,2.53304e+06
