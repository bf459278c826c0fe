set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow scripts top_port_budgets.tcl]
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

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# latest arrival of either edge over the pins, empty where none is timed
proc latest_arrival {pins edge} {
  set latest ""
  foreach pin $pins {
    set value [get_property $pin arrival_max_$edge]
    if {[number $value] && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  return $latest
}

proc inner_loads {pin} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} {
    return {}
  }
  lmap load [get_pins -of_objects $net] {expr {[get_property $load direction] eq "input" ? $load : [continue]}}
}

# The delay of a lane-row path is taken edge by edge, which holds since the
# row has buffers and delay cells only. An inverting cell on the worst path
# is reported, not corrected.
proc row_delay {from_pins to_pins} {
  set delay ""
  foreach edge {rise fall} {
    set start [latest_arrival $from_pins $edge]
    set end [latest_arrival $to_pins $edge]
    if {$start ne "" && $end ne "" && ($delay eq "" || $end - $start > $delay)} {
      set delay [expr {$end - $start}]
    }
  }
  return $delay
}

# inverting cells of the top on the worst path, ports and partition cells aside
proc inverting_cells {from to} {
  set ends [find_timing_paths -from $from -through $to -path_delay max]
  if {![llength $ends]} {
    return 0
  }
  set count 0
  foreach pin [[[lindex $ends 0] path] pins] {
    if {![regexp {^[^/]+/[^/]+$} [get_full_name $pin]] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[regexp {_(inv|nand|nor|xnor|a[0-9]+oi|o[0-9]+ai)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr count
    }
  }
  return $count
}

proc worst_bit {rows} {
  set measured [lmap row $rows {expr {[lindex $row 1] ne "" ? $row : [continue]}}]
  if {![llength $measured]} {
    return {}
  }
  lindex [lsort -real -index 1 $measured] end
}

# The maximum delay of the core clock at every lane port, as the session holds
# it once the constraints are read, so that the die budget of the mode is the
# constraints' own figure. write_sdc gives each port's delays one per line.
proc die_lane_delays {} {
  set path [file rootname $::env(REPORT)].constraints.sdc
  write_sdc -no_timestamp $path
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set delays {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay\s} $line]} {
      continue
    }
    set head {^set_(?:input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s+(.*)}
    set braced [string cat $head {\[get_ports\s+\{([^\}]+)\}\]\s*$}]
    set bare [string cat $head {\[get_ports\s+([^\s\{]+)\]\s*$}]
    if {!([regexp $braced $line -> value clock options ports] || [regexp $bare $line -> value clock options ports])
        || ![number $value]} {
      if {[string match *lane_* $line]} {
        error "unparsed line of the written constraints: $line"
      }
      continue
    }
    if {$clock ne "clk_core" || [regexp {(^|\s)-min(\s|$)} $options]} {
      continue
    }
    foreach port $ports {
      if {[string match lane_* $port] && (![dict exists $delays $port] || $value > [dict get $delays $port])} {
        dict set delays $port $value
      }
    }
  }
  return $delays
}

# Lane-row share against both levels' lane budgets. Each budget counts from its
# own level's mean clock arrival: the top's die budget T from the top's
# registers, the partition's B from the instance's. With offset = instance mean
# less top mean, an input launched at top + T reaches the partition pin at
# top + T + row and must do so by instance + B, so row <= B - T + offset. An
# output leaves the partition pin by instance + period - B and must reach the
# die port by top + period - T, so row <= B - T - offset.
proc lane_row_shares {lane_rows budgets judged} {
  global corner mode
  set delays [die_lane_delays]
  set top [instance_mean top]
  note ""
  note "lane row share, corner $corner, mode $mode: the worst lane-row delay of each instance against its allowance, the partition's lane budget of the mode (its outside share in [file tail $::env(PORT_CONFIG)]) less the die port's (maximum delay in [file tail $::env(SDC)]), plus the clock offset for rx and less it for tx[expr {$judged ? ", judged" : ", not judged at this corner"}]"
  if {$top eq ""} {
    note "clock mean top: none"
  } else {
    note [format "clock mean top: %.3f ns (the top's own registers, as the clock report's top group)" $top]
  }
  set offsets {}
  foreach instance $::env(INSTANCES) {
    set mean [instance_mean $instance]
    if {$mean eq "" || $top eq ""} {
      note "clock offset $instance: none (no mean clock arrival)"
      continue
    }
    dict set offsets $instance [expr {$mean - $top}]
    note [format "clock offset %s: %+.3f ns (instance mean less the top's registers' mean)" $instance [dict get $offsets $instance]]
  }
  note [format "%-8s %-3s %5s %8s %8s %9s %12s %8s %-22s %s" instance dir bits row_ns die_ns budget_ns allowance_ns left_ns "worst bit" unmeasured]
  set least ""
  foreach instance $::env(INSTANCES) {
    foreach direction {rx tx} {
      set rows [dict get $lane_rows $instance $direction]
      set worst {}
      set unmeasured 0
      foreach row $rows {
        lassign $row port delay from to name
        set die [expr {[dict exists $delays $port] ? [dict get $delays $port] : ""}]
        set budget [budget_of $budgets [string range $name [string length $instance/] end] [expr {$direction eq "rx" ? "in" : "out"}]]
        if {$delay eq "" || $die eq "" || $budget eq "" || ![dict exists $offsets $instance]} {
          incr unmeasured
          continue
        }
        set offset [dict get $offsets $instance]
        set allowance [expr {$direction eq "rx" ? $budget - $die + $offset : $budget - $die - $offset}]
        set left [expr {$allowance - $delay}]
        if {![llength $worst] || $left < [lindex $worst 5]} {
          set worst [list $delay $die $budget $allowance $port $left]
        }
      }
      if {![llength $worst]} {
        note [format "%-8s %-3s %5d %8s %8s %9s %12s %8s %-22s %d" $instance $direction [llength $rows] none none none none none "not measured" $unmeasured]
        if {$judged} {
          fail "lane row share $instance $direction not measured: no bit has its row delay, die port delay, budget and clock offset"
        }
        continue
      }
      lassign $worst delay die budget allowance port left
      if {$least eq "" || $left < $least} {
        set least $left
      }
      note [format "%-8s %-3s %5d %8.3f %8.3f %9.2f %12.3f %8.3f %-22s %d" $instance $direction [llength $rows] \
        $delay $die $budget $allowance $left $port $unmeasured]
      if {$judged && $left < 0} {
        fail [format "lane row share %s %s %.3f ns at %s is over its allowance of %.3f ns by %.3f ns (budget %.2f ns, die port %.3f ns, clock offset %+.3f ns)" \
          $instance $direction $delay $port $allowance [expr {-$left}] $budget $die [dict get $offsets $instance]]
      }
      if {$judged && $unmeasured} {
        fail "lane row share $instance $direction: $unmeasured bits not measured"
      }
    }
  }
  if {$judged && $least ne ""} {
    note ""
    note [format "lane_row_left_ns %.3f" $least]
  }
}

proc port_shares {} {
  global corner mode
  set period [get_property [get_clocks clk_core] period]
  set uncertainty ""
  set channel [open $::env(SDC)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $line -> value]} {
      set uncertainty $value
    }
  }
  close $channel
  if {$uncertainty eq ""} {
    error "no setup uncertainty found in [file tail $::env(SDC)]"
  }
  # The verdicts hold at the slow corner, where the shares are longest.
  set judged [string match slow* $corner]

  # lane row
  note ""
  note "lane row, corner $corner: latest delay from the die port to the partition pin (rx) and from the partition pin to the die port (tx), edge by edge with derates, worst bit and mean over the bits"
  note "the rx figure starts at the die port's input delay, so it holds the board driver's delay into the row; the partition pin is read at its loads inside the partition (rx) or its driver (tx)"
  note [format "%-8s %-3s %5s %8s %8s %-22s %s" instance dir bits worst_ns mean_ns "worst bit" "inverting cells"]
  set lane_rows {}
  foreach instance $::env(INSTANCES) {
    set index [string index $instance end]
    foreach direction {rx tx} {
      set rows {}
      foreach pin [get_pins -quiet $instance/lane_${direction}_data*] {
        set name [get_full_name $pin]
        regexp {\[([0-9]+)\]$} $name -> bit
        set port [get_ports -quiet lane_${direction}_data_${index}\[$bit\]]
        if {![llength $port]} {
          lappend rows [list $name "" {} {} $name]
          continue
        }
        if {$direction eq "rx"} {
          lappend rows [list [get_full_name $port] [row_delay $port [inner_loads $pin]] $port $pin $name]
        } else {
          lappend rows [list [get_full_name $port] [row_delay $pin $port] $pin $port $name]
        }
      }
      dict set lane_rows $instance $direction $rows
      set worst [worst_bit $rows]
      set measured [lmap row $rows {expr {[lindex $row 1] ne "" ? [lindex $row 1] : [continue]}}]
      set unmeasured [expr {[llength $rows] - [llength $measured]}]
      if {![llength $worst]} {
        note [format "%-8s %-3s %5d %8s %8s %-22s %s" $instance $direction [llength $rows] none none "no timed path" ""]
        continue
      }
      set inverting [inverting_cells [lindex $worst 2] [lindex $worst 3]]
      set text [format "%-8s %-3s %5d %8.3f %8.3f %-22s %d" $instance $direction [llength $rows] [lindex $worst 1] \
        [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}] [lindex $worst 0] $inverting]
      if {$unmeasured} {
        append text ", $unmeasured bits without a timed path"
      }
      note $text
    }
  }

  set budgets [port_budgets $::env(PORT_CONFIG) $mode]
  lane_row_shares $lane_rows $budgets $judged

  # north-edge buses
  set outputs {rx_data rx_header rx_valid rx_pending_ tx_credit_ status_data}
  set inputs {tx_data tx_header tx_valid rx_grant_ cfg_ status_select rst_n}
  note ""
  note "north-edge buses, corner $corner: the top's share of the period against the partition's budget for the group (its outside share of mode $mode in [file tail $::env(PORT_CONFIG)]), worst bit of each group[expr {$judged ? ", judged against a margin of $::env(SHARE_MARGIN_NS) ns" : ", not judged at this corner"}]"
  note "input p: arrival at p less the instance's mean clock arrival; output p: [format %.3f [expr {$period - $uncertainty}]] ns (period less setup uncertainty) less (arrival at p less the mean) less the flat slack of the worst path through p"
  note [format "%-8s %-15s %-3s %5s %8s %8s %8s %8s %-30s %s %s" instance group dir bits share_ns budget_ns margin_ns slack_ns "worst bit" unmeasured "tied or unread"]
  foreach instance $::env(INSTANCES) {
    set mean [instance_mean $instance]
    if {$mean eq ""} {
      note "$instance: no mean clock arrival, shares not measured"
      if {$judged} {
        fail "$instance: no mean clock arrival, north-edge shares not measured"
      }
      continue
    }
    foreach group [concat $outputs $inputs] {
      set direction [expr {$group in $outputs ? "out" : "in"}]
      set label [expr {[string match *_ $group] ? "$group*" : $group}]
      set rows {}
      set unbudgeted {}
      foreach pin [get_pins -quiet $instance/$group*] {
        if {[get_property $pin direction] ne [expr {$direction eq "out" ? "output" : "input"}]} {
          continue
        }
        set name [get_full_name $pin]
        set budget [budget_of $budgets [string range $name [string length $instance/] end] $direction]
        if {$budget eq ""} {
          lappend unbudgeted $name
          continue
        }
        if {$direction eq "in"} {
          set arrival [latest_of [inner_loads $pin]]
          lappend rows [list $name [expr {$arrival eq "" ? "" : $arrival - $mean}] "" $budget]
          continue
        }
        set arrival [latest_of [list $pin]]
        set ends [find_timing_paths -through $pin -path_delay max]
        set slack ""
        if {[llength $ends]} {
          set value [[lindex $ends 0] slack]
          if {[number [expr {$value * 1e9}]]} {
            set slack [expr {$value * 1e9}]
          }
        }
        if {$arrival eq "" || $slack eq ""} {
          lappend rows [list $name "" "" $budget]
        } else {
          lappend rows [list $name [expr {$period - $uncertainty - ($arrival - $mean) - $slack}] $slack $budget]
        }
      }
      if {[llength $unbudgeted]} {
        fail "$instance $label: no budget in [file tail $::env(PORT_CONFIG)] for [llength $unbudgeted] pins, such as [lindex $unbudgeted 0]"
      }
      if {![llength $rows]} {
        note [format "%-8s %-15s %-3s %5d %8s %8s %8s %8s %-30s %s" $instance $label $direction 0 none none none - "no such pin" ""]
        if {$judged} {
          fail "$instance $label: no pin with a budget"
        }
        continue
      }
      # A bit that is tied or unread has no share to judge, and is counted apart.
      set idle 0
      set unmeasured 0
      foreach row $rows {
        if {[lindex $row 1] ne ""} {
          continue
        }
        if {[idle_pin [lindex $row 0] $direction]} {
          incr idle
        } else {
          incr unmeasured
        }
      }
      set measured [lmap row $rows {expr {[lindex $row 1] ne "" ? [linsert $row end [expr {[lindex $row 3] - [lindex $row 1]}]] : [continue]}}]
      if {![llength $measured]} {
        note [format "%-8s %-15s %-3s %5d %8s %8s %8s %8s %-30s %d" $instance $label $direction [llength $rows] none none none - "no timed path" $unmeasured]
        if {$judged} {
          fail "$instance $label: no timed path, share not measured"
        }
        continue
      }
      set worst [lindex [lsort -real -index 4 $measured] 0]
      lassign $worst name share slack budget margin
      if {$direction eq "out"} {
        set slack [format %.3f $slack]
      } else {
        set slack -
      }
      note [format "%-8s %-15s %-3s %5d %8.3f %8.2f %8.3f %8s %-30s %d %d" $instance $label $direction [llength $rows] \
        $share $budget $margin $slack [string range $name [string length $instance/] end] $unmeasured $idle]
      if {$judged && $margin < $::env(SHARE_MARGIN_NS)} {
        fail [format "north-edge share %s %s (%s) %.3f ns leaves %.3f ns of the partition's budget of %.2f ns at %s, under the margin of %.2f ns" \
          $instance $label $direction $share $margin $budget $name $::env(SHARE_MARGIN_NS)]
      }
      if {$judged && $unmeasured} {
        fail "$instance $label: $unmeasured bits without a timed path"
      }
    }
  }
}

# whether a bit has no share to judge: a tie cell drives it (in the top for a
# partition input, in the partition for an output), or nothing reads it (in the
# partition for an input, in the top for an output)
proc idle_pin {name direction} {
  set pin [get_pins $name]
  set outer [get_nets -quiet -of_objects $pin]
  set inner [get_nets -quiet $name]
  set source [expr {$direction eq "in" ? $outer : $inner}]
  set sink [expr {$direction eq "in" ? $inner : $outer}]
  if {![llength $sink]} {
    return 1
  }
  set read 0
  foreach load [get_pins -quiet -of_objects $sink] {
    if {[get_property $load direction] eq "input" && [get_full_name $load] ne $name} {
      set read 1
    }
  }
  if {!$read && ($direction eq "in" || ![llength [get_ports -quiet -of_objects $sink]])} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $source] {
    if {[get_property $driver direction] eq "output" && [get_full_name $driver] ne $name
        && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# worst setup and hold slack of the flat paths through each instance's ports, by group
# The worst setup paths, one for each endpoint, with the level and unit of
# each end, the arrival at the startpoint (clock, clock-to-output or an SRAM's
# access), the cell arcs after it and their cell and wire delay, written where
# PATHS_REPORT names a file (make path-classes).
proc path_unit {pin} {
  set name [get_full_name $pin]
  set level top
  if {[regexp {^(u_port[0-9]+)/(.*)$} $name -> level name]} {}
  set unit port
  if {[string first / $name] >= 0} {
    regexp {^([A-Za-z0-9_]+)} $name -> unit
  }
  list $level $unit
}

proc worst_paths {file count} {
  set channel [open $file w]
  puts $channel [join {slack_ns start_level start_unit end_level end_unit launch_ns cells cell_ns wire_ns start end} \t]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    set launch [get_property [lindex $points 0] arrival]
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        lassign $previous previous_pin previous_arrival
        set delay [expr {$arrival - $previous_arrival}]
        if {[get_full_name [get_property $pin instance]] eq [get_full_name [get_property $previous_pin instance]]} {
          set cell_delay [expr {$cell_delay + $delay}]
          incr cells
        } else {
          set wire_delay [expr {$wire_delay + $delay}]
        }
      }
      set previous [list $pin $arrival]
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $channel [join [list [format %.3f [get_property $path slack]] {*}[path_unit $start] {*}[path_unit $end] \
      [format %.3f $launch] $cells [format %.3f $cell_delay] [format %.3f $wire_delay] [get_full_name $start] [get_full_name $end]] \t]
  }
  close $channel
}

# The die ports by group, as figures to set beside the top's own session, which
# counts the port budgets from the top's registers' mean clock arrival alone.
proc die_port_slacks {} {
  global corner mode
  set groups {
    fabric-out {fab_out_*_valid fab_out_*_header* fab_out_*_data* fab_in_*_ready}
    fabric-in {fab_in_*_valid fab_in_*_header* fab_in_*_data* fab_out_*_ready}
    lanes-out {lane_tx_data_*}
    lanes-in {lane_rx_data_*}
    axi-out {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}
    axi-in {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}
  }
  note ""
  note "die ports, corner $corner, mode $mode: worst setup and hold slack of the flat paths through the top's ports, by group"
  note [format "%-10s %5s %9s %9s" group bits setup_ns hold_ns]
  foreach {group patterns} $groups {
    set setup ""
    set hold ""
    set ports [get_ports -quiet $patterns]
    foreach port $ports {
      set value [get_property $port slack_max]
      if {[number $value] && ($setup eq "" || $value < $setup)} {
        set setup $value
      }
      set value [get_property $port slack_min]
      if {[number $value] && ($hold eq "" || $value < $hold)} {
        set hold $value
      }
    }
    set figures {}
    foreach value [list $setup $hold] {
      lappend figures [expr {$value eq "" ? "none" : [format %.3f $value]}]
    }
    note [format "%-10s %5d %9s %9s" $group [llength $ports] {*}$figures]
  }
}

proc port_slacks {} {
  global corner mode
  set groups {lane_rx_data in lane_tx_data out rx_data out rx_header out rx_valid out rx_pending_ out
    tx_credit_ out status_data out scan_out out tx_data in tx_header in tx_valid in rx_grant_ in
    cfg_ in status_select in rst_n in scan_in in scan_en in test_mode in}
  note ""
  note "port slack, corner $corner, mode $mode: worst setup and hold slack of the flat paths through each instance's ports, by group"
  note [format "%-8s %-15s %-3s %5s %9s %9s" instance group dir bits setup_ns hold_ns]
  foreach instance $::env(INSTANCES) {
    foreach {group direction} $groups {
      set label [expr {[string match *_ $group] ? "$group*" : $group}]
      set setup ""
      set hold ""
      set bits 0
      foreach pin [get_pins -quiet $instance/$group*] {
        if {[get_property $pin direction] ne [expr {$direction eq "out" ? "output" : "input"}]} continue
        incr bits
        set value [get_property $pin slack_max]
        if {[number $value] && ($setup eq "" || $value < $setup)} {
          set setup $value
        }
        set value [get_property $pin slack_min]
        if {[number $value] && ($hold eq "" || $value < $hold)} {
          set hold $value
        }
      }
      set figures {}
      foreach value [list $setup $hold] {
        lappend figures [expr {$value eq "" ? "none" : [format %.3f $value]}]
      }
      note [format "%-8s %-15s %-3s %5d %9s %9s" $instance $label $direction $bits {*}$figures]
    }
  }
}

proc latest_of {pins} {
  set rise [latest_arrival $pins rise]
  set fall [latest_arrival $pins fall]
  if {$rise eq ""} {
    return $fall
  }
  if {$fall eq "" || $rise > $fall} {
    return $rise
  }
  return $fall
}

# mean of the mean clock arrivals at the instance's flops and SRAM clock pins,
# as the clock report gives it
proc instance_mean {instance} {
  set rows [lsearch -all -inline -index 1 [lsearch -all -inline -not -index 0 $::sinks axi] $instance]
  if {![llength $rows]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 5}]] / [llength $rows]}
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

  # The port slacks are figures for the budgets and leave the verdict alone, so
  # one that cannot be measured is printed as such. The shares are judged.
  if {[catch port_slacks message]} {
    note "port slacks not measured, the step stopped: $message"
  }
  if {[info exists ::env(PATHS_REPORT)] && $::env(PATHS_REPORT) ne ""} {
    if {[catch {worst_paths $::env(PATHS_REPORT) $::env(PATHS_COUNT)} message]} {
      fail "worst paths not written: $message"
    }
  }
  if {$mode in {func func150} && [catch die_port_slacks message]} {
    note "die port slacks not measured, the step stopped: $message"
  }
  if {$mode in {func func150}} {
    if {[catch port_shares message]} {
      note "port shares not measured, the step stopped: $message"
      if {[string match slow* $corner]} {
        fail "lane-row and north-edge shares not judged: $message"
      }
    }
  }
} message]

if {$status} {
  fail "the session stopped: $message"
}
finish
