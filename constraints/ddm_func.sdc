# Lourmarin-DDM, functional mode

# Clock
create_clock -name clk -period 8.145 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Scan shift is off in functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]
# test_mode only selects the bypass of the reset synchronizer, which is not taken in functional
# mode, so test_mode is held low. The clock gates take their test enable from scan_en.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples
set_input_delay {*}$outside -max 3.7 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_data[*] smp_valid}]

# Replica stream
set_input_delay {*}$outside -max 4.1 [get_ports {rep_data[*] rep_valid rep_last}]
set_input_delay {*}$outside -min 0.0 [get_ports {rep_data[*] rep_valid rep_last}]
set_output_delay {*}$outside -max 4.1 [get_ports rep_ready]
set_output_delay {*}$outside -min 0.0 [get_ports rep_ready]

# Map stream
set_input_delay {*}$outside -max 3.3 [get_ports map_ready]
set_input_delay {*}$outside -min 0.0 [get_ports map_ready]
set_output_delay {*}$outside -max 3.3 [get_ports {map_data[*] map_valid map_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {map_data[*] map_valid map_last}]

# Reset and test pins
set_input_delay {*}$outside -max 4.1 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4.1 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n asserts asynchronously and is released through the two-flop synchronizer.
# Its path to the synchronizer keeps a one-period bound and has no hold check.
set_max_delay 8.145 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
