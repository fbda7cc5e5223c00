name,figure,value
ddm,bench_window_cycles,672
ddm,bench_window_latency_cycles,1071
ddm,cell_area_um2,789816
ddm,core_area_um2,3.26197e+06
ddm,die_area_um2,3.34609e+06
ddm,excepted_endpoints,1900
ddm,exceptions,8
ddm,hold_slack_ns,0.062991
ddm,max_delays_ns,58.145
ddm,period_ns,8.145
ddm,power_mw,40.4093
ddm,setup_slack_ns,0.271074
ddm,synth_cells,84585
ddm,timed_endpoints,24547
ddm,wire_length_um,2.52446e+06
