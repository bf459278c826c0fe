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

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match sg13g2_sdf* [get_property [get_property $pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

# Each partition pin is delayed by buffers until its registers, at the latency that
# the view gives, come 0.25 ns before the mean of the top's registers. The lead splits
# the hold margin between the lane inputs and outputs, whose wires run straight from
# the die edge to the partition with no cell between, and whose registers lie at the
# far end of the partition's tree.
set partition_latency [top_partition_latency [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
set target [expr {[top_register_mean] - $partition_latency - 0.25}]
utl::report [format "partition pins aimed at %.3f ns, %.3f ns before the top's registers" $target $partition_latency]
source [file join [file dirname [info script]] top_partition_clock.tcl]
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  top_partition_aim $partition $target placement
}

repair_timing_helper
detailed_placement
global_connect
