# The lane wires run from the die edge straight into the partitions, so their hold
# margins follow the partitions' clock alone: a later pin takes margin from the lane
# inputs and gives it to the lane outputs. Each pin is moved to split it evenly, with
# the parasitics of the global routes, in two rounds since the new routes move it too.
# The flow's own repair after global routing is off (SKIP_INCREMENTAL_REPAIR), since it
# would pad the lane inputs for a margin that the split then gives back: the repairs
# run here, after each split.
source [file join [file dirname [info script]] top_partition_clock.tcl]

proc top_lane_slacks {partition} {
  set index [string index $partition end]
  list [top_hold_slack [get_pins $partition/lane_rx_data*]] [top_hold_slack [get_ports lane_tx_data_$index*]]
}

set partition_latency [top_partition_latency $::env(PORT_CLOCK)]
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  estimate_parasitics -global_routing

  # slew, capacitance and fanout first, since their buffers and sizes move the margins
  if {$round == 1} {
    repair_design_helper
    estimate_parasitics -global_routing
  }
  # The pins are aimed at the top's registers on the global routes, with the
  # global routes' bias against the sign-off's extraction (PARTITION_ROUTE_BIAS).
  # The lane split then moves each pin by whole buffers, within 0.06 ns of that
  # aim, so that the two levels' mean arrivals stay within 0.1 ns of each other.
  # The margins are those of the fast corner, where a buffer moves the pin by half
  # what it does at the slow one.
  set aim [expr {[top_clock_mean clk_core] + $::env(PARTITION_ROUTE_BIAS) - $partition_latency}]
  set window 0.06
  foreach partition {u_port0 u_port1 u_port2 u_port3} {
    if {$round == 1} {
      top_partition_aim $partition $aim global_routing
    }
    for {set step 0} {$step < 8} {incr step} {
      set pin_arrival [get_property [get_pins $partition/clk_core] arrival_max_rise]
      lassign [top_lane_slacks $partition] inputs outputs
      if {$inputs < $outputs - 0.06} {
        if {$pin_arrival - 0.09 < $aim - $window} break
        if {![top_partition_remove_delay $partition]} break
      } elseif {$outputs < $inputs - 0.06} {
        if {$pin_arrival + 0.09 > $aim + $window} break
        top_partition_add_delay $partition
      } else {
        break
      }
      estimate_parasitics -global_routing
    }
    # A buffer moves the pin by about 0.1 ns at the slow corner, more than the
    # window leaves: a pin that the split took outside it is aimed again.
    if {abs([get_property [get_pins $partition/clk_core] arrival_max_rise] - $aim) > $window} {
      top_partition_aim $partition $aim global_routing
    }
    utl::report [format "%s lanes: hold slack %.3f ns in, %.3f ns out, clock pin at %.3f ns, aimed at %.3f ns" $partition \
        {*}[top_lane_slacks $partition] [get_property [get_pins $partition/clk_core] arrival_max_rise] $aim]
  }

  # setup and hold, and hold again in test mode, where clk_axi passes the clock mux
  # without the divider register
  if {$round == 1} {
    repair_timing_helper
  } else {
    repair_timing_helper -hold
  }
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
