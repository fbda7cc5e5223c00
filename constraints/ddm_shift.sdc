# Lourmarin-DDM, scan shift mode

# Clock
create_clock -name clk -period 50.0 [get_ports clk]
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
# Every flop takes its scan input while shifting, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]
# test_mode only selects the bypass of the reset synchronizer, which the tester takes so that it
# owns the reset, so test_mode is held high. The clock gates take their test enable from scan_en.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# With test_mode high, rst_n reaches every flop directly and is asserted asynchronously.
# Its release keeps a one-period bound and has no hold check.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
