# The top's mean clock arrival and each partition's, from one database of the
# top at the slow corner, on placement parasitics, on global routes or on a
# SPEF: DATABASE, PARASITICS (placement, global_routing or the SPEF's path),
# PORT_VIEWS (the partition's views), SDC. A partition's mean is its pin's
# arrival plus the latency that its slow view writes.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PORT_VIEWS)/link_port_slow.lib
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

set channel [open $::env(PORT_VIEWS)/link_port_slow.clock]
if {![regexp {mean_clock_arrival_ns\s+([0-9.]+)} [read $channel] -> latency]} {
  error "no mean clock arrival in link_port_slow.clock"
}
close $channel

# late arrival at the top's scan registers, as the flow's aim reads it
set sum 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match sg13g2_sdf* [get_property [get_property $pin instance] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  error "no clocked register in the top"
}
set top_mean [expr {$sum / $count}]
puts [format "top registers: %d, mean late arrival %.3f ns" $count $top_mean]
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set pin [get_property [get_pins $partition/clk_core] arrival_max_rise]
  puts [format "%s: clock pin %.3f ns, registers %.3f ns, %+.3f ns after the top's" \
    $partition $pin [expr {$pin + $latency}] [expr {$pin + $latency - $top_mean}]]
}
