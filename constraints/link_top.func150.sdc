# core clock at 150 MHz
set core_period 6.667
create_clock -name clk_core -period $core_period [get_ports clk_core]

# divided clock
# Created on the clock mux that follows the divider register, because the tree builder
# stops on a generated clock at a register's own output.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clock_divider.u_clock_mux.u_cell/X]

# forwarded clock
# The AXI4-Lite data at the pins counts from axi_aclk, so the forwarded copy is a clock of
# its own on that port.
create_generated_clock -name clk_axi_out -source [get_pins u_clock_divider.u_clock_mux.u_cell/X] \
    -master_clock clk_axi -divide_by 1 -combinational [get_ports axi_aclk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode at 150 MHz
# Scan and the clock bypass are off in this mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {fab_out_* fab_in_*_ready}]

# port budgets
# Budgets count from the mean clock arrival at the registers: the PHY and the fabric are
# assumed to be clocked with this block's insertion delay, which integration must supply.
# Each is the 133 MHz share of its clock's period, computed here, since a rounded
# figure can fall below the share by under 1 ps.
set axi_period [expr {2 * $core_period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# lanes
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports lane_rx_data_*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_rx_data_*]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports lane_tx_data_*]
set_output_delay {*}$outside -min 0.0 [get_ports lane_tx_data_*]

# fabric
set fabric_inputs [get_ports {fab_in_*_valid fab_in_*_header* fab_in_*_data* fab_out_*_ready}]
set fabric_outputs [get_ports {fab_out_*_valid fab_out_*_header* fab_out_*_data* fab_in_*_ready}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# axi4-lite, from the forwarded clock at its pin
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
    axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
    axi_rdata* axi_rresp*}]
set_input_delay -clock clk_axi_out -max [expr {0.45 * $axi_period}] $axi_inputs
set_input_delay -clock clk_axi_out -min 0.0 $axi_inputs
set_output_delay -clock clk_axi_out -max [expr {0.45 * $axi_period}] $axi_outputs
set_output_delay -clock clk_axi_out -min 0.0 $axi_outputs

# resets, test and scan
set control_inputs [get_ports {rst_core_n rst_axi_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
