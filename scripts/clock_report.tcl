set clock_failures {}
set clock_text {}
set sinks {}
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

proc sum {values} {
  tcl::mathop::+ 0.0 {*}$values
}

# Rows are {kind group pin early late mean slew}, kind flop, sram or axi.
proc group_row {label rows pin_arrival} {
  set means [lmap row $rows {lindex $row 5}]
  format "%-10s %6d %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8s" $label \
    [llength [lsearch -all -index 0 -not $rows sram]] [llength [lsearch -all -index 0 $rows sram]] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [expr {[sum $means] / [llength $means]}] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
    [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 6}]] \
    $pin_arrival
}

proc group_extremes {label rows} {
  set by_mean [lsort -real -index 5 $rows]
  set late [lindex [lsort -real -index 4 $rows] end]
  set slew [lindex [lsort -real -index 6 $rows] end]
  format "extremes %s: latest %.3f at %s, earliest %.3f at %s, late %.3f at %s, slew %.3f at %s" $label \
    [lindex $by_mean end 5] [lindex $by_mean end 2] [lindex $by_mean 0 5] [lindex $by_mean 0 2] \
    [lindex $late 4] [lindex $late 2] [lindex $slew 6] [lindex $slew 2]
}

proc constraint_file {name} {
  foreach file $::env(CONSTRAINT_FILES) {
    if {[file tail $file] eq $name} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      return [string map [list "\\\n" " "] $text]
    }
  }
  clock_fail "constraints $name not found"
  return ""
}

# Register clock pins below one pin of the clock network, followed through
# buffers, inverters, muxes and clock gates. A register or a latch ends a
# branch, whichever of its pins the clock reaches.
proc sinks_below {root register_pins} {
  set found {}
  set seen [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach load [sta::net_load_pins $net] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $register_pins $name]} {
        lappend found $load
        continue
      }
      set cell [get_cells -quiet -of_objects $load]
      if {![llength $cell] || [dict exists $::register_cells [get_full_name $cell]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

clock_note "clock report, corner $corner, mode $mode"
set clock_status [catch {
  # The clock report is taken with the tree's delays: ideal clocks before the
  # tree would read zero everywhere.
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # core clock of the mode, created on port clk_core
  set core_clock ""
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated] && "clk_core" in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      set core_clock [get_name $clock]
    }
  }
  if {$core_clock eq ""} {
    error "no clock is created on port clk_core"
  }

  clock_note "clock $core_clock from port clk_core"
  clock_note "netlists [file tail $::env(TOP_NETLIST)] (link_top, $::env(TOP_STAGE)), [file tail $::env(PORT_NETLIST)] (link_port, $::env(PORT_STAGE))"
  clock_note "parasitics link_top $::env(TOP_PARASITICS), link_port $::env(PORT_PARASITICS)"
  foreach {level stage} [list link_top $::env(TOP_STAGE) link_port $::env(PORT_STAGE)] {
    if {$stage eq "placed"} {
      clock_note "$level has no clock tree yet ($stage): its clock nets are unbuffered, so its figures are not those of a tree"
    }
  }
  clock_note [format "limits: insertion at most %.2f ns at every flop and SRAM clock pin, the clk_axi registers included, and skew at most %.2f ns across the core domain" $insertion_limit $skew_limit]
  clock_note "the core domain is the flops and SRAM clock pins of the four instances and the top, the divider register among them, and the clk_axi registers are a group of their own outside the core skew"
  clock_note "insertion is the mean of the early and late arrival of the rising edge at the clock pin, as is skew, late_ns is the latest late arrival with its derate, slew_ns the largest rising slew at a sink, and pin_ns the late arrival at the partition's clk_core pin"

  # The clk_axi registers are those below the divider's clock mux, on which the
  # functional constraints create clk_axi. In shift and capture the mux passes
  # the bypass clock, so the same registers are found by the same structure.
  set axi_root ""
  regexp {create_generated_clock\s+-name\s+clk_axi\s[^\n]*?\[get_pins\s+\{?([^\]\}\s]+)\}?\s*\]} \
    [constraint_file link_top.func.sdc] -> axi_root
  if {$axi_root eq "" || ![llength [get_pins -quiet $axi_root]]} {
    error "the clk_axi source pin of the functional constraints is not found: '$axi_root'"
  }

  # sinks
  set register_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set ::register_cells [dict create]
  foreach cell [all_registers -cells] {
    dict set ::register_cells [get_full_name $cell] 1
  }
  set axi_pins [sinks_below [get_pins $axi_root] $register_pins]
  set axi_names [dict create]
  foreach pin $axi_pins {
    dict set axi_names [get_full_name $pin] 1
  }
  if {$mode eq "func"} {
    set by_clock [lmap pin [all_registers -clock clk_axi -edge_triggered -clock_pins] {get_full_name $pin}]
    set by_tree [dict keys $axi_names]
    if {[lsort $by_clock] ne [lsort $by_tree]} {
      clock_fail "the clk_axi registers by clock ([llength $by_clock]) and below $axi_root ([llength $by_tree]) differ"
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

  # The SRAMs' clock pins are registers to the timer too, so they are taken
  # out of the flops to be counted once.
  set sram_names [lmap pin $sram_pins {get_full_name $pin}]
  set flop_pins {}
  foreach pin [all_registers -clock $core_clock -rise_clock $core_clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $axi_names $name] && $name ni $sram_names} {
      lappend flop_pins $pin
    }
  }
  set falling [llength [all_registers -clock $core_clock -fall_clock $core_clock -edge_triggered -clock_pins]]
  if {![llength $flop_pins]} {
    clock_fail "no flop found on $core_clock"
  }
  if {![llength $axi_pins]} {
    clock_fail "no clk_axi register found below $axi_root"
  }
  if {[llength $sram_pins] != 5 * [llength $::env(INSTANCES)]} {
    clock_fail "[llength $sram_pins] SRAM clock pins found, where each partition has five (two per replay SRAM, one at the ledger)"
  }
  set latches [llength [all_registers -level_sensitive -clock_pins]]
  clock_note "sinks: [llength $flop_pins] rising-edge flops on $core_clock, [llength $sram_pins] SRAM clock pins and [llength $axi_pins] clk_axi registers below $axi_root, while $latches lockup latches, $falling falling-edge flops and the clock gates are left out"

  foreach {kind pins} [list flop $flop_pins sram $sram_pins axi $axi_pins] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set slew [get_property $pin slew_max_rise]
      if {![number $late] || ![number $early] || ![number $slew]} {
        clock_fail "$name has no arrival of the clock (late '$late', early '$early', slew '$slew')"
        continue
      }
      lappend ::sinks [list $kind [group_of $name] $name $early $late [expr {($early + $late) / 2}] $slew]
    }
  }

  # groups
  set core_rows [lsearch -all -inline -not -index 0 $::sinks axi]
  set axi_rows [lsearch -all -inline -index 0 $::sinks axi]
  set extremes {}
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
      set pin_arrival none
      if {[number $arrival]} {
        set pin_arrival [format %.3f $arrival]
      }
    }
    clock_note [group_row $group $rows $pin_arrival]
    lappend extremes [group_extremes $group $rows]
  }
  if {![llength $core_rows]} {
    error "no sink in the core domain"
  }
  clock_note [group_row core $core_rows ""]
  lappend extremes [group_extremes core $core_rows]
  if {[llength $axi_rows]} {
    clock_note [group_row clk_axi $axi_rows ""]
    lappend extremes [group_extremes clk_axi $axi_rows]
  }
  clock_note ""
  foreach line $extremes {
    clock_note $line
  }

  # core domain
  set by_mean [lsort -real -index 5 $core_rows]
  set earliest [lindex $by_mean 0]
  set latest [lindex $by_mean end]
  set skew [expr {[lindex $latest 5] - [lindex $earliest 5]}]
  set core_mean [expr {[sum [lmap row $core_rows {lindex $row 5}]] / [llength $core_rows]}]
  clock_note ""
  clock_note [format "core domain: insertion up to %.3f ns at %s, mean %.3f ns, skew %.3f ns from %s" \
    [lindex $latest 5] [lindex $latest 2] $core_mean $skew [lindex $earliest 2]]
  clock_note [format "clock_insertion_ns %.3f" [lindex $latest 5]]
  clock_note [format "clock_skew_ns %.3f" $skew]
  if {$skew > $skew_limit} {
    clock_fail [format "skew %.3f ns across the core domain is over %.2f ns, latest at %s, earliest at %s" \
      $skew $skew_limit [lindex $latest 2] [lindex $earliest 2]]
  }

  # clk_axi group, against the core domain's mean
  if {[llength $axi_rows]} {
    set means [lmap row $axi_rows {lindex $row 5}]
    set offset [expr {[sum $means] / [llength $means] - $core_mean}]
    clock_note [format "clk_axi group: %d registers, mean %+.3f ns from the core domain's mean (%+.3f to %+.3f ns), skew %.3f ns within the group" \
      [llength $axi_rows] $offset [expr {[tcl::mathfunc::min {*}$means] - $core_mean}] \
      [expr {[tcl::mathfunc::max {*}$means] - $core_mean}] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    clock_note [format "clock_axi_offset_ns %.3f" $offset]
  }

  # every SRAM clock pin
  clock_note ""
  clock_note [format "%-44s %8s %8s %8s %8s" "sram clock pin" early_ns late_ns mean_ns slew_ns]
  foreach row [lsort -index 2 [lsearch -all -inline -index 0 $::sinks sram]] {
    lassign $row kind group name early late mean slew
    clock_note [format "%-44s %8.3f %8.3f %8.3f %8.3f" $name $early $late $mean $slew]
  }

  # insertion limit at every flop and SRAM clock pin
  set over [lmap row $::sinks {expr {[lindex $row 5] > $insertion_limit ? $row : [continue]}}]
  if {[llength $over]} {
    set worst [lindex [lsort -real -index 5 $over] end]
    clock_fail [format "insertion over %.2f ns at %d clock pins, worst %.3f ns at %s" \
      $insertion_limit [llength $over] [lindex $worst 5] [lindex $worst 2]]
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
  set tree_slews {}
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
        set slew [get_property $pin slew_max_rise]
        if {[number $slew]} {
          lappend tree_slews [list [get_full_name $pin] $slew]
        }
      }
    }
  }
  set all_slews [concat $tree_slews [lmap row $::sinks {list [lindex $row 2] [lindex $row 6]}]]
  set worst_slew [lindex [lsort -real -index 1 $all_slews] end]
  clock_note ""
  clock_note [format "clock tree cells %d, largest clock slew %.3f ns at %s" $tree_cells [lindex $worst_slew 1] [lindex $worst_slew 0]]
  if {$limit eq ""} {
    clock_note "clock-path transition limit: none in the constraints (no set_max_transition -clock_path), slews are listed for information"
  } else {
    set over [lmap entry $all_slews {expr {[lindex $entry 1] > $limit ? $entry : [continue]}}]
    clock_note "clock-path transition limit $limit ns from the constraints: [llength $over] of [llength $all_slews] clock pins over it"
    if {[llength $over]} {
      clock_fail "[llength $over] clock pins over the transition limit of $limit ns, worst [lindex $worst_slew 1] ns at [lindex $worst_slew 0]"
    }
  }
} clock_message]

if {$clock_status} {
  clock_fail "the clock report stopped: $clock_message"
}
foreach failure $clock_failures {
  clock_note "FAIL $failure"
}
clock_note [expr {[llength $clock_failures] ? "clock report $corner $mode: FAIL" : "clock report $corner $mode: PASS"}]
set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $clock_text \n]
close $channel
puts [join $clock_text \n]
