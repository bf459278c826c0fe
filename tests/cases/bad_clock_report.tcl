# Twenty-four delay cells (about 12 ns at the slow corner) between u_port3's
# clock pin and the root of its tree, so that its registers and SRAMs are the
# latest of the design even before the top has a tree of its own.
set net [get_nets u_port3/clk_core]
set root [get_pins -of_objects $net -filter "direction == input"]
disconnect_pin $net $root
set previous $net
for {set stage 0} {$stage < 24} {incr stage} {
  make_instance u_port3/case_clock_delay_$stage sg13g2_dlygate4sd3_1
  set next [make_net u_port3/case_clock_net_$stage]
  connect_pin $previous [get_pins u_port3/case_clock_delay_$stage/A]
  connect_pin $next [get_pins u_port3/case_clock_delay_$stage/X]
  set previous $next
}
connect_pin $previous $root
