# The lane wires run from the die edge straight into the partitions, so their hold
# margins follow the partitions' clock alone: a later pin takes margin from the lane
# inputs and gives it to the lane outputs. Each pin is moved to split it evenly, with
# the parasitics of the global routes, in two rounds since the new routes move it too.
source [file join [file dirname [info script]] top_partition_clock.tcl]

proc top_lane_slacks {partition} {
  set index [string index $partition end]
  list [top_hold_slack [get_pins $partition/lane_rx_data*]] [top_hold_slack [get_ports lane_tx_data_$index*]]
}

for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach partition {u_port0 u_port1 u_port2 u_port3} {
    lassign [top_lane_slacks $partition] inputs outputs
    set arrival [get_property [get_pins $partition/clk_core] arrival_max_rise]
    utl::report [format "%s lanes: hold slack %.3f ns in, %.3f ns out" $partition $inputs $outputs]
    top_partition_aim $partition [expr {$arrival + ($inputs - $outputs) / 2.0}] global_routing
  }

  # hold again across the partition edges, and in test mode, where clk_axi passes
  # the clock mux without the divider register
  repair_timing_helper -hold
  set_case_analysis 1 [get_ports test_mode]
  repair_timing_helper -hold
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement
  global_route -end_incremental
}

estimate_parasitics -global_routing
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  utl::report [format "%s lanes: hold slack %.3f ns in, %.3f ns out" $partition {*}[top_lane_slacks $partition]]
}

# the guides that detailed routing reads, with the nets of this step
write_guides $::env(RESULTS_DIR)/route.guide
