# scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_core]

# forwarded clock
# In test mode the divider is bypassed, so axi_aclk forwards the scan clock itself.
create_generated_clock -name clk_scan_out -source [get_ports clk_core] -divide_by 1 -combinational \
    [get_ports axi_aclk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift mode
# Test mode puts every register on the scan clock through the divider's bypass.
set_case_analysis 1 [get_ports test_mode]
# Scan registers take their scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
# A test budget is 40% of the scan period at every port. It counts from the mean clock arrival
# at the registers, which the tester must supply as latency.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set budget [expr {0.40 * 40.0}]

set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp*}]
set other_inputs [get_ports {rst_core_n rst_axi_n test_mode scan_en scan_in* lane_rx_data_*
    fab_in_*_valid fab_in_*_header* fab_in_*_data* fab_out_*_ready}]
set other_outputs [get_ports {scan_out* lane_tx_data_* fab_out_*_valid fab_out_*_header*
    fab_out_*_data* fab_in_*_ready}]

set_input_delay {*}$outside -max $budget $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max $budget $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs

# axi4-lite, from the forwarded clock at its pin
set_input_delay -clock clk_scan_out -max $budget $axi_inputs
set_input_delay -clock clk_scan_out -min 0.0 $axi_inputs
set_output_delay -clock clk_scan_out -max $budget $axi_outputs
set_output_delay -clock clk_scan_out -min 0.0 $axi_outputs
