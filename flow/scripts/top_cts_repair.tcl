# Port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Shift paths get their hold repair in this one timed mode: scan_en is left free. Its
# setup is judged in shift mode, at the scan clock, so the flow leaves it out here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

source [file join [file dirname [info script]] top_partition_clock.tcl]

# The divider register is a core sink: it is clocked 0.15 ns before the mean of the
# top's core registers here, which the routed tree stretches to about 0.19 ns, so
# that the crossings from clk_axi into clk_core, which lose clk_axi's offset from
# their period, keep some of it while the register stays inside the partitions'
# spread. At 0.25 ns it came 0.32 ns early on the routed tree, the earliest core
# sink by 0.09 ns, and set the core skew to 0.603 ns (trial t150-1).
# Its tap moves from the centre onto the register tree's net that arrives closest
# below that and lies nearest, so that it shares the tree, and buffers then make
# up the rest.
set block [ord::get_db_block]
set clock_mux [$block findInst u_clock_divider.u_clock_mux.u_cell]
set divider_pin {}
foreach iterm [[[$clock_mux findITerm A0] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set divider_pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
  }
}
if {![llength $divider_pin]} {
  utl::error FLW 807 "no divider register at the clock mux"
}
set target [expr {[top_clock_mean clk_core] - 0.15}]
set tap [$block findInst clock_tap_divider]
set tap_input [$tap findITerm A]
set tap_delay [expr {[get_property $divider_pin arrival_max_rise] - [get_property [get_pins clock_tap_divider/A] arrival_max_rise]}]
lassign [$tap getLocation] tap_x tap_y
proc top_tree_inverted {inst} {
  set inverted 0
  while {[$inst getName] ne "clock_tap_top"} {
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set driver {}
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set inst $driver
  }
  return $inverted
}
# A leaf buffer is too weak for the tap's wire: on a layout with clock gates among
# its loads one drove it with a slew of 1.8 ns and made clk_axi 2 ns late.
set source {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clock_tap_top_out [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
  if {[string match *_1 [[$inst getMaster] getName]] || [string match *_2 [[$inst getMaster] getName]]} continue
  if {[top_tree_inverted $inst]} continue
  set output [$inst getFirstOutput]
  set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
  if {$arrival eq "" || $arrival + $tap_delay > $target - 0.05} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set entry [list [$output getNet] $arrival $distance]
  if {$source eq "" || $arrival > [lindex $source 1] + 0.2 || ($arrival > [lindex $source 1] - 0.2 && $distance < [lindex $source 2])} {
    set source $entry
  }
}
if {$source ne ""} {
  $tap setDoNotTouch 0
  $tap_input disconnect
  $tap_input connect [lindex $source 0]
  $tap setDoNotTouch 1
  estimate_parasitics -placement
}
for {set step 0} {$step < 16} {incr step} {
  if {[get_property $divider_pin arrival_max_rise] >= $target} break
  top_add_delay clock_tap_divider A clock_delay_divider
  estimate_parasitics -placement
}
utl::report [format "divider register at %.3f ns from %s, aimed at %.3f ns; clk_core registers at %.3f ns, clk_axi registers at %.3f ns" \
    [get_property $divider_pin arrival_max_rise] [expr {$source eq "" ? "the centre" : [[lindex $source 0] getName]}] \
    $target [top_clock_mean clk_core] [top_clock_mean clk_axi]]
if {[get_property $divider_pin arrival_max_rise] > $target + 0.15} {
  utl::error FLW 815 "the divider register comes more than 0.15 ns after its aim"
}

# Each partition pin is delayed by buffers until its registers, at the latency that
# the view gives, come level with the top's registers. The top's mean arrival here,
# on placement parasitics, lies TOP_TREE_ESTIMATE_ERROR above that of the routed
# tree, so the pins are aimed that much earlier. After global routing the pins are
# aimed again on the global routes, and moved within a window to split the hold
# margin of the lane ports.
set partition_latency [top_partition_latency $::env(PORT_CLOCK)]
set top_mean [top_clock_mean clk_core]
set target [expr {$top_mean - $::env(TOP_TREE_ESTIMATE_ERROR) - $partition_latency}]
utl::report [format "partition pins aimed at %.3f ns: the top's registers at %.3f ns less %.2f ns, less the partition's %.3f ns" \
    $target $top_mean $::env(TOP_TREE_ESTIMATE_ERROR) $partition_latency]
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  top_partition_aim $partition $target placement
}

# The lane wires, from the die pins through their buffers to the partition pins, are
# held out of this repair: their hold margins are split between inputs and outputs
# after global routing, where the flow's repair pads what is then left. Padded here,
# the lane outputs filled the lane row with delay cells, whose wires ran along the
# die's south edge.
set lane_nets {}
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} continue
  set net [$bterm getNet]
  lappend lane_nets $net
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        lappend lane_nets [$other getNet]
      }
    }
  }
}
set lane_nets [lsort -unique $lane_nets]
foreach net $lane_nets { $net setDoNotTouch 1 }
utl::report "lane nets held out of the repair after the tree: [llength $lane_nets]"

source [file join [file dirname [info script]] top_budgets.tcl]
repair_timing_helper

# Hold in test mode too, where clk_axi passes the clock mux without the divider
# register and its registers come about 0.3 ns earlier than in functional mode.
set_case_analysis 1 [get_ports test_mode]
repair_timing_helper -hold
set_case_analysis 0 [get_ports test_mode]
foreach net $lane_nets { $net setDoNotTouch 0 }

detailed_placement
global_connect
