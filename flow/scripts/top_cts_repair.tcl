# Port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Shift paths get their hold repair in this one timed mode: scan_en is left free. Its
# setup is judged in shift mode, at the scan clock, so the flow leaves it out here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# the partition's own clock latency, midway between the early and late tree paths of
# its slow view at a sharp edge
proc top_partition_latency {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pin [string first {pin("clk_core")} $text]
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $pin]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)} $text -> value]} {
      utl::error FLW 806 "no $kind at clk_core in $lib"
    }
    lappend latency $value
  }
  expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}
}

source [file join [file dirname [info script]] top_partition_clock.tcl]

# The divider's tap is delayed until clk_axi's registers come 0.2 ns after the core
# registers. In test mode the clock mux passes the core clock without the divider
# register, which then puts those registers about 0.5 ns before the core registers.
for {set step 0} {$step < 12} {incr step} {
  if {[top_clock_mean clk_axi] >= [top_clock_mean clk_core] + 0.15} break
  top_add_delay clock_tap_divider A clock_delay_divider
  estimate_parasitics -placement
}
utl::report [format "clk_axi registers at %.3f ns, clk_core registers at %.3f ns" \
    [top_clock_mean clk_axi] [top_clock_mean clk_core]]

# Each partition pin is delayed by buffers until its registers, at the latency that
# the view gives, come 0.25 ns before the mean of the top's registers. That early arrival splits
# the hold margin between the lane inputs and outputs, whose wires run straight from
# the die edge to the partition with no cell between, and whose registers lie at the
# far end of the partition's tree.
set partition_latency [top_partition_latency [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
set target [expr {[top_clock_mean clk_core] - $partition_latency - 0.25}]
utl::report [format "partition pins aimed at %.3f ns, %.3f ns before the top's registers" $target $partition_latency]
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  top_partition_aim $partition $target placement
}

repair_timing_helper

# Hold in test mode too, where clk_axi passes the clock mux without the divider
# register and its registers come about 0.5 ns earlier.
set_case_analysis 1 [get_ports test_mode]
repair_timing_helper -hold
set_case_analysis 0 [get_ports test_mode]

detailed_placement
global_connect
