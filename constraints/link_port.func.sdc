source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# functional mode
# test_mode low: the partition runs as in the field
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every register takes its functional data
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk_core]

# lanes, beside the phy
# The die pins' 3.0 ns plus the top's lane row, whose buffer, wire and hold padding
# took up to 1.07 ns in and 1.03 ns out at the slow corner, rounded up to 0.25 ns.
set_input_delay {*}$outside -max 4.25 [get_ports lane_rx_data*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_rx_data*]
set_output_delay {*}$outside -max 4.25 [get_ports lane_tx_data*]
set_output_delay {*}$outside -min 0.0 [get_ports lane_tx_data*]

# north edge: receive and transmit buses, configuration, status, reset and scan
# Every bus here is registered at both ends, so the outside share is the top's
# register and wire. Ports 0 and 3 are worst, with a hop of about 1 mm to the
# pair-merge register or from the transmit dispatch: 0.45 ns clock to output,
# about 0.7 ns of buffered wire, 0.15 ns setup and 0.3 ns for the top register's
# clock off the mean, about 1.6 ns in all. The partition's side of its widest
# input, rst_n into every register, needs about 2.5 ns. Half the period each way
# covers both with margin, and the same figures hold for all four instances.
# The minimum is 0 because the top owns the wire and pads it for hold.
set north_inputs [get_ports {rst_n test_mode scan_en scan_in* rx_grant_* tx_valid tx_header* tx_data* cfg_* status_select*}]
set north_outputs [get_ports {scan_out* rx_valid rx_header* rx_data* rx_pending_* tx_credit_* status_data*}]
set_input_delay {*}$outside -max 3.75 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 3.75 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs
