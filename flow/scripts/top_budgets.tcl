# North-edge budgets in the top's repair. The partition's views give each north
# pin its actual delay, often well inside its budget, so a path through it meets
# setup with the partition's spare time and repair leaves the top's part slow.
# Each pin gets a maximum delay that holds the top's part of its paths, measured
# against the partition's mean clock arrival as flat timing does, to its group's
# budget less a margin: from an output to the capturing register (setup and
# uncertainty included), or from the launching register to an input. The margin
# covers the judged 0.5 ns and the flow's estimate falling short of flat timing
# on extracted parasitics.
source [file join [file dirname [info script]] top_port_budgets.tcl]

# the budgets of the mode whose constraints are loaded: the repair's own, or the hook's
set budget_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : $::env(TOP_SDC)}]
set budgets [port_budgets $::env(PORT_CONFIG) [sdc_mode $budget_sdc]]
set channel [open $::env(PORT_CLOCK)]
regexp {mean_clock_arrival_ns\s+([0-9.]+)} [read $channel] -> partition_mean
close $channel
set period [get_property [get_clocks clk_core] period]
set uncertainty $::env(SETUP_UNCERTAINTY)
set margin $::env(NORTH_BUDGET_MARGIN)

# pins of equal delay, in 10 ps steps downwards, share one exception
set limits {}
foreach partition [get_cells -filter "ref_name == link_port"] {
  set instance [get_full_name $partition]
  set mean [expr {[get_property [get_pins $instance/clk_core] arrival_max_rise] + $partition_mean}]
  foreach pin [get_pins $instance/*] {
    set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
    set name [string range [get_full_name $pin] [string length $instance/] end]
    set budget [budget_of $budgets $name $direction]
    if {$budget eq "" || [string match lane_* $name] || [string match scan_* $name] || $name eq "clk_core"} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || abs($rise) > 1e6} continue
    set offset [expr {max($rise, $fall) - $mean}]
    if {$direction eq "out"} {
      set limit [expr {$offset + $budget - $margin + $uncertainty}]
    } else {
      # the input's own setup in the view, taken from its slack
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      set limit [expr {$period - $slack + $budget - $margin - $offset}]
    }
    set limit [expr {floor($limit * 100) / 100.0}]
    if {$limit < $period} {
      dict lappend limits [list $direction [format %.2f $limit]] $pin
    }
  }
}
# An output's exception names the registers as its ends, since without them a
# diode or other input without a check would end a path and take the limit.
set captures [all_registers -data_pins]
set count 0
dict for {key pins} $limits {
  lassign $key direction limit
  if {$direction eq "out"} {
    set_max_delay $limit -through $pins -to $captures
  } else {
    set_max_delay $limit -to $pins
  }
  incr count [llength $pins]
}
utl::report "north-edge budgets: $count partition pins held to their budget less $margin ns in [dict size $limits] groups"
