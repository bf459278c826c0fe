# Two ways past the lane-row allowance. Four delay cells between u_port2's
# lane output bit 0 and its row lengthen the row itself; a die-port input delay
# of 4.75 ns at u_port3's lanes shrinks the allowance, which must therefore be
# read from the constraints as loaded.
set pin [get_pins {u_port2/lane_tx_data[0]}]
set net [get_nets -of_objects $pin]
disconnect_pin $net $pin
set previous [make_net case_lane_net_0]
connect_pin $previous $pin
for {set stage 0} {$stage < 4} {incr stage} {
  make_instance case_lane_$stage sg13g2_dlygate4sd3_1
  connect_pin $previous [get_pins case_lane_$stage/A]
  if {$stage == 3} {
    set next $net
  } else {
    set next [make_net case_lane_net_[expr {$stage + 1}]]
  }
  connect_pin $next [get_pins case_lane_$stage/X]
  set previous $next
}

set_input_delay 4.75 -clock clk_core -max -add_delay [get_ports lane_rx_data_3*]
