set script_dir [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set mode $::env(MODE)
set label "flat timing $corner $mode"
set failures {}
set report [open $::env(REPORT) w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  foreach failure $::failures {
    note "FAIL $failure"
  }
  note [expr {[llength $::failures] ? "$::label: FAIL" : "$::label: PASS"}]
  close $::report
  exit [expr {[llength $::failures] > 0}]
}

proc slack_figure {name value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    fail "$name not measured (no constrained path): $value"
    note "$name none"
    return
  }
  note [format "%s %.3f" $name $value]
  if {$value < 0} {
    fail [format "%s %.3f is negative" $name $value]
  }
}

set status [catch {
  note "design link_top, partition link_port as [join $::env(INSTANCES) {, }]"
  note "corner $corner, mode $mode, constraints [file tail $::env(SDC)]"
  note "netlists [file tail $::env(TOP_NETLIST)] (link_top, $::env(TOP_STAGE)), [file tail $::env(PORT_NETLIST)] (link_port, $::env(PORT_STAGE))"
  note "parasitics [file tail $::env(TOP_SPEF)] (link_top, $::env(TOP_PARASITICS)), [file tail $::env(PORT_SPEF)] (link_port, $::env(PORT_PARASITICS))"

  # both levels, flat
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design link_top

  foreach instance $::env(INSTANCES) {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne "link_port" || ![llength [get_cells -quiet $instance/*]]} {
      fail "$instance is not linked to the partition's netlist"
    }
  }

  # parasitics, the partition's once for each instance
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(INSTANCES) {
    read_spef -path $instance $::env(PORT_SPEF)
  }

  # A net without parasitics is a fault only where it has a load and is not
  # tied: unread ports and macro outputs have no wire in either file.
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "*/L_HI" $name] || [string match "*/L_LO" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      fail "unparsed line of the parasitics report: $name"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [sta::net_load_pins $net]]} {
      lappend missing $name
    }
  }
  note "nets with loads and no parasitics [llength $missing]"
  if {[llength $missing]} {
    fail "[llength $missing] driven nets without parasitics, such as [lrange $missing 0 4]"
  }

  # constraints of the mode
  set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
  read_sdc $::env(SDC)
  set channel [open $::env(SDC)]
  set defined [regexp -all -line {^\s*create_(generated_)?clock\s} [read $channel]]
  close $channel
  set clocks [llength [all_clocks]]
  note "clocks $clocks of the $defined that the constraints create"
  if {$clocks != $defined} {
    fail "the constraints create $defined clocks, the session has $clocks"
  }
  if {$::clock_tree_built} {
    foreach clock [all_clocks] {
      if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    note "clocks propagated through the tree"
  } else {
    note "clocks ideal, since a level has no clock tree yet (link_top $::env(TOP_STAGE), link_port $::env(PORT_STAGE)): tree delays are not counted at either level"
  }

  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    note "case [file tail $::env(CASE)] applied"
    source $::env(CASE)
  }

  # slack
  slack_figure setup_wns_ns [worst_slack -max]
  note [format "setup_tns_ns %.3f" [total_negative_slack -max]]
  slack_figure hold_wns_ns [worst_slack -min]
  note [format "hold_tns_ns %.3f" [total_negative_slack -min]]
  note "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
  foreach side {max min} {
    sta::with_output_to_variable paths {report_checks -path_delay $side -group_path_count 5 -format end}
    note [string trim $paths]
  }

  if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    source [file join $script_dir clock_report.tcl]
  }
} message]

if {$status} {
  fail "the session stopped: $message"
}
finish
