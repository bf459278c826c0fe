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

# Port budgets are one set in nanoseconds for both functional modes, func and
# func150, so that the partition's side of every group is 0.833 ns longer at
# 133 MHz. Each is split from the 6.442 ns of the 150 MHz cycle that setup
# uncertainty leaves (specification, Port budgets of the partition).

# lanes, beside the phy
# The die pins' 3.0 ns at 133 MHz, the top's lane row (0.28 ns in, up to 0.77 ns
# out) and the offset between the two levels' mean clock arrivals.
set_input_delay {*}$outside -max 4.00 [get_ports lane_rx_data*]
# The lane inputs hold 0.3 ns more than the die pins ask, padded inside the
# partition, since the top's lane row has room for a buffer a lane and little else.
set_input_delay {*}$outside -min -0.3 [get_ports lane_rx_data*]
set_output_delay {*}$outside -max 4.25 [get_ports lane_tx_data*]
set_output_delay {*}$outside -min 0.0 [get_ports lane_tx_data*]

# north edge: receive and transmit buses, configuration, status and reset
# The minimum is 0 because the top owns the wire and pads it for hold.
set_output_delay {*}$outside -max 4.00 [get_ports {rx_data*}]
set_output_delay {*}$outside -max 4.25 [get_ports {rx_header*}]
set_output_delay {*}$outside -max 5.00 [get_ports {rx_valid}]
set_output_delay {*}$outside -max 5.15 [get_ports {rx_pending_*}]
set_output_delay {*}$outside -max 1.75 [get_ports {tx_credit_*}]
set_output_delay {*}$outside -max 5.00 [get_ports {status_data*}]
set_input_delay {*}$outside -max 3.00 [get_ports {tx_data*}]
set_input_delay {*}$outside -max 2.50 [get_ports {tx_header*}]
set_input_delay {*}$outside -max 2.75 [get_ports {tx_valid}]
set_input_delay {*}$outside -max 3.00 [get_ports {rx_grant_*}]
set_input_delay {*}$outside -max 2.75 [get_ports {cfg_*}]
set_input_delay {*}$outside -max 1.50 [get_ports {status_select*}]
set_input_delay {*}$outside -max 2.50 [get_ports {rst_n}]

# scan and test pins, constant in both functional modes
set_input_delay {*}$outside -max 3.25 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 3.25 [get_ports {scan_out*}]

set north_inputs [get_ports {rst_n test_mode scan_en scan_in* rx_grant_* tx_valid tx_header* tx_data* cfg_* status_select*}]
set north_outputs [get_ports {scan_out* rx_valid rx_header* rx_data* rx_pending_* tx_credit_* status_data*}]
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -min 0.0 $north_outputs
