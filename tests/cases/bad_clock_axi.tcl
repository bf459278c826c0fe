# Twelve delay cells (about 6 ns at the slow corner) between the divider's clock
# mux and the tree below it, so that only the clk_axi registers go over the
# insertion limit while the core domain is left as it is.
set root [get_pins u_clock_divider.u_clock_mux.u_cell/X]
set net [get_nets -of_objects $root]
disconnect_pin $net $root
set previous [make_net case_axi_clock_net_start]
connect_pin $previous $root
for {set stage 0} {$stage < 12} {incr stage} {
  make_instance case_axi_clock_delay_$stage sg13g2_dlygate4sd3_1
  connect_pin $previous [get_pins case_axi_clock_delay_$stage/A]
  if {$stage == 11} {
    connect_pin $net [get_pins case_axi_clock_delay_$stage/X]
  } else {
    set previous [make_net case_axi_clock_net_$stage]
    connect_pin $previous [get_pins case_axi_clock_delay_$stage/X]
  }
}
