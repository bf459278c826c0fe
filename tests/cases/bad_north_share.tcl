# Four delay cells on the transmit valid into u_port3: the top's share of that
# input grows past its budget while the path itself still meets setup.
set pin [get_pins u_port3/tx_valid]
set net [get_nets -of_objects $pin]
disconnect_pin $net $pin
set previous $net
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [make_instance case_share_$stage sg13g2_dlygate4sd3_1]
  set next [make_net case_share_net_$stage]
  connect_pin $previous [get_pins case_share_$stage/A]
  connect_pin $next [get_pins case_share_$stage/X]
  set previous $next
}
connect_pin $previous $pin
