# Twenty delay cells on the grant from the top into u_port3: a path that only
# flat timing across both levels sees, and that misses setup by far.
set pin [get_pins u_port3/rx_grant_req]
set net [get_nets -of_objects $pin]
disconnect_pin $net $pin
set previous $net
for {set stage 0} {$stage < 20} {incr stage} {
  set cell [make_instance case_delay_$stage sg13g2_dlygate4sd3_1]
  set next [make_net case_delay_net_$stage]
  connect_pin $previous [get_pins case_delay_$stage/A]
  connect_pin $next [get_pins case_delay_$stage/X]
  set previous $next
}
connect_pin $previous $pin
