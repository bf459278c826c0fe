set clock_failures {}
set clock_text {}
set insertion_limit $::env(INSERTION_LIMIT_NS)
set skew_limit $::env(SKEW_LIMIT_NS)

proc clock_note {text} {
  lappend ::clock_text $text
}

proc clock_fail {text} {
  lappend ::clock_failures $text
}

proc group_of {name} {
  foreach instance $::env(INSTANCES) {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The clock report is taken with the tree's delays: ideal clocks before the
# tree would read zero everywhere.
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

clock_note "clock report, corner $corner, clock clk_core from port clk_core, mode $mode"
clock_note "netlists [file tail $::env(TOP_NETLIST)] (link_top, $::env(TOP_STAGE)), [file tail $::env(PORT_NETLIST)] (link_port, $::env(PORT_STAGE))"
clock_note "parasitics link_top $::env(TOP_PARASITICS), link_port $::env(PORT_PARASITICS)"
foreach {level stage} [list link_top $::env(TOP_STAGE) link_port $::env(PORT_STAGE)] {
  if {$stage eq "placed"} {
    clock_note "$level has no clock tree yet ($stage): its clock nets are unbuffered, so its figures are not those of a tree"
  }
}
clock_note "insertion is the mean of the early and late arrival of the rising edge at the clock pin, as is skew; late_ns is the latest late arrival with its derate, and pin_ns the late arrival at the partition's clk_core pin"

# sinks: rising-edge registers and the SRAMs' clock pins
set core_pins [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins]
set divided_pins {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne "clk_core" && [get_property $clock is_generated]} {
    set divided_pins [concat $divided_pins [all_registers -clock $clock -edge_triggered -clock_pins]]
  }
}
set divided_names [lmap pin $divided_pins {get_full_name $pin}]
set flop_pins {}
foreach pin $core_pins {
  if {[get_full_name $pin] ni $divided_names} {
    lappend flop_pins $pin
  }
}
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {^[AB]_CLK$} [get_name $pin]]} {
      lappend sram_pins $pin
    }
  }
}
if {![llength $flop_pins]} {
  clock_fail "no register found on clk_core"
}
if {[llength $sram_pins] != 5 * [llength $::env(INSTANCES)]} {
  clock_fail "[llength $sram_pins] SRAM clock pins found, where each partition has five (two per replay SRAM, one at the ledger)"
}

set latches [llength [all_registers -level_sensitive -clock_pins]]
clock_note "sinks are the flops and the SRAM clock pins, while the $latches scan lockup latches and the clock gates are left out"

# latency of each sink
set sinks {}
foreach {kind pins} [list flop $flop_pins sram $sram_pins divided $divided_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    if {![number $late] || ![number $early]} {
      clock_fail "$name has no arrival of the clock"
      continue
    }
    lappend sinks [list $kind [group_of $name] $name $early $late [expr {($early + $late) / 2}] $slew]
  }
}

proc summary {label rows} {
  set lates [lmap row $rows {lindex $row 4}]
  set means [lmap row $rows {lindex $row 5}]
  set slews [lmap row $rows {lindex $row 6}]
  set flops [llength [lsearch -all -index 0 $rows flop]]
  set srams [llength [lsearch -all -index 0 $rows sram]]
  format "%-10s %6d %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $label $flops $srams \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
    [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::max {*}$slews]
}

set core_rows [lsearch -all -inline -not -index 0 $sinks divided]
clock_note ""
clock_note [format "%-10s %6s %5s %8s %8s %8s %8s %8s %8s %8s" group flops srams min_ns max_ns mean_ns skew_ns late_ns slew_ns pin_ns]
foreach group [concat $::env(INSTANCES) top] {
  set rows [lsearch -all -inline -index 1 $core_rows $group]
  if {![llength $rows]} {
    clock_fail "no clock sink found in $group"
    continue
  }
  set pin_arrival ""
  if {$group ne "top"} {
    set arrival [get_property [get_pins $group/clk_core] arrival_max_rise]
    set pin_arrival [format %8s none]
    if {[number $arrival]} {
      set pin_arrival [format %8.3f $arrival]
    }
  }
  clock_note "[summary $group $rows] $pin_arrival"
}
if {[llength $core_rows]} {
  clock_note [summary "core" $core_rows]
  set means [lmap row $core_rows {lindex $row 5}]
  set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set earliest [lindex [lsort -real -index 5 $core_rows] 0]
  set latest [lindex [lsort -real -index 5 $core_rows] end]
  clock_note [format "core domain: insertion %.3f ns at %s, skew %.3f ns (earliest %s)" \
    [lindex $latest 5] [lindex $latest 2] $skew [lindex $earliest 2]]
  clock_note [format "clock_insertion_ns %.3f" [lindex $latest 5]]
  clock_note [format "clock_skew_ns %.3f" $skew]
  if {$skew > $skew_limit} {
    clock_fail [format "skew %.3f ns across the core domain is over %.2f ns, latest at %s, earliest at %s" \
      $skew $skew_limit [lindex $latest 2] [lindex $earliest 2]]
  }
}

# every SRAM clock pin
clock_note ""
clock_note [format "%-44s %8s %8s %8s %8s" "sram clock pin" early_ns late_ns mean_ns slew_ns]
foreach row [lsearch -all -inline -index 0 $sinks sram] {
  lassign $row kind group name early late mean slew
  clock_note [format "%-44s %8.3f %8.3f %8.3f %8.3f" $name $early $late $mean $slew]
}

# divided clock, from the same port
set divided_rows [lsearch -all -inline -index 0 $sinks divided]
if {[llength $divided_rows]} {
  set means [lmap row $divided_rows {lindex $row 5}]
  clock_note ""
  clock_note [format "divided clock registers %d: insertion from clk_core %.3f to %.3f ns (checked for insertion, not in the core skew)" \
    [llength $divided_rows] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# insertion limit at every flop and SRAM clock pin
set over {}
foreach row $sinks {
  if {[lindex $row 5] > $insertion_limit} {
    lappend over $row
  }
}
if {[llength $over]} {
  set worst [lindex [lsort -real -index 5 $over] end]
  clock_fail [format "insertion over %.2f ns at %d clock pins, worst %.3f ns at %s" $insertion_limit [llength $over] [lindex $worst 5] [lindex $worst 2]]
}

# clock-path transition limit of the constraints, if any
set limit ""
foreach file $::env(CONSTRAINT_FILES) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      if {![regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
        clock_fail "unparsed clock-path transition limit in [file tail $file]: $line"
        continue
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  close $channel
}

# pins of the tree: every cell with a clock on an output, bar registers and macros
set tree_pins {}
set tree_cells 0
foreach cell [get_cells -hierarchical *] {
  if {![string match sg13g2_* [get_property $cell ref_name]]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength [lmap pin $outputs {expr {[sta::is_clock $pin] ? $pin : [continue]}}]]} {
    continue
  }
  incr tree_cells
  foreach pin [concat [get_pins -of_objects $cell -filter "direction == input"] $outputs] {
    if {[sta::is_clock $pin]} {
      lappend tree_pins $pin
    }
  }
}
set tree_slews {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max_rise]
  if {[number $slew]} {
    lappend tree_slews [list [get_full_name $pin] $slew]
  }
}
set all_slews [concat $tree_slews [lmap row $sinks {list [lindex $row 2] [lindex $row 6]}]]
set worst_slew [lindex [lsort -real -index 1 $all_slews] end]
clock_note ""
clock_note [format "clock tree cells %d, worst slew %.3f ns at %s" $tree_cells [lindex $worst_slew 1] [lindex $worst_slew 0]]
if {$limit eq ""} {
  clock_note "clock-path transition limit: none in the constraints (no set_max_transition -clock_path), slews are listed for information"
} else {
  set over [lmap entry $all_slews {expr {[lindex $entry 1] > $limit ? $entry : [continue]}}]
  clock_note "clock-path transition limit $limit ns from the constraints: [llength $over] of [llength $all_slews] clock pins over it"
  if {[llength $over]} {
    clock_fail "[llength $over] clock pins over the transition limit of $limit ns, worst [lindex $worst_slew 1] ns at [lindex $worst_slew 0]"
  }
}

foreach failure $clock_failures {
  clock_note "FAIL $failure"
}
clock_note [expr {[llength $clock_failures] ? "clock report $corner: FAIL" : "clock report $corner: PASS"}]
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $clock_text \n]
close $channel
puts [join $clock_text \n]
