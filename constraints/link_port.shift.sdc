source /opt/signoff/sdc.tcl

# scan clock on the core clock pin
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# scan shift
# test_mode high: the tester drives the clock and resets
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every register shifts its scan input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every port, 40 percent of the tester's period
set outside [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
