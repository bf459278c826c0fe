set corner $::env(CORNER)
set mode $::env(MODE)
set level $::env(LEVEL)
set label "metal timing $level $corner $mode"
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

proc number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# A level's estimate takes the capacitance unit of the extraction that it
# joins, since sign-off scales each corner's capacitance by that unit, times
# ESTIMATE_CAP_FACTOR, since the estimate runs low on long nets.
proc estimate_copy {estimate extracted copy} {
  set unit ""
  set channel [open $extracted]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+PF$} $line -> scale]} {
      set unit [format "*C_UNIT %.4f PF" [expr {$scale * $::env(ESTIMATE_CAP_FACTOR)}]]
      break
    }
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET *} $line]} {
      break
    }
  }
  close $channel
  if {$unit eq ""} {
    error "no capacitance unit in picofarads in [file tail $extracted]"
  }
  set input [open $estimate]
  set text [read $input]
  close $input
  if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit text]} {
    error "the estimate [file tail $estimate] is not in picofarads"
  }
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  note "estimate [file tail $estimate] read with the capacitance unit of the extraction times $::env(ESTIMATE_CAP_FACTOR) ($unit)"
}

# Slew, capacitance and fanout of every pin on the nets, against the limits
# of the libraries and the constraints; each row of the timer's table is read,
# and a line that is not one fails. Estimated slew and capacitance must stay
# LIMIT_MARGIN_PCT inside their limits.
proc limit_checks {net_name nets} {
  set share [expr {1.0 - $::env(LIMIT_MARGIN_PCT) / 100.0}]
  set worst {}
  foreach net $nets {
    sta::with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -net $net -max_count 1000 -digits 4
    }
    set kind ""
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
        continue
      }
      if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
        continue
      }
      if {$kind ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack verdict]} {
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 2]} {
          dict set worst $kind [list $pin $value $slack $limit]
        }
        if {$verdict eq "VIOLATED" || ($kind ne "fanout" && $value > $limit * $share)} {
          fail "max $kind at $pin on touched net $net_name: $value against a limit of $limit, less $::env(LIMIT_MARGIN_PCT)% for the estimate"
        }
        continue
      }
      fail "unparsed line of the limit report of $net_name: $line"
    }
  }
  return $worst
}

# worst slack of the paths through a pin, with their endpoint
proc path_slack {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e9}]
  if {![number $slack]} {
    return {}
  }
  list $slack [get_full_name [lindex [[$end path] pins] 0]]
}

set status [catch {
  note "metal patch of $level timed before detailed routing, flat over link_top and link_port as [join $::env(INSTANCES) {, }]"
  note "corner $corner, mode $mode, constraints [file tail $::env(SDC)]"
  note "netlists $::env(TOP_NETLIST) (link_top), $::env(PORT_NETLIST) (link_port)"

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

  # The extracted parasitics of each level, then the estimates of the nets
  # that a patch touched, which take their place.
  note "parasitics $::env(TOP_SPEF) (link_top), $::env(PORT_SPEF) (link_port), extracted"
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(INSTANCES) {
    read_spef -path $instance $::env(PORT_SPEF)
  }
  set scratch [file rootname $::env(REPORT)]
  foreach {name extracted} [list TOP $::env(TOP_SPEF) PORT $::env(PORT_SPEF)] {
    if {![info exists ::env(${name}_ESTIMATE)] || $::env(${name}_ESTIMATE) eq ""} {
      continue
    }
    set copy $scratch.[string tolower $name].spef
    estimate_copy $::env(${name}_ESTIMATE) $extracted $copy
    if {$name eq "TOP"} {
      read_spef $copy
    } else {
      foreach instance $::env(INSTANCES) {
        read_spef -path $instance $copy
      }
    }
  }
  set own [expr {$level eq "link_top" ? "TOP" : "PORT"}]_ESTIMATE
  if {![info exists ::env($own)] || $::env($own) eq ""} {
    fail "no estimate of the nets that the patch of $level touched"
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

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    note "case [file tail $::env(CASE)] applied"
    source $::env(CASE)
  }

  # the touched nets, once in each partition instance for the partition's patch
  set channel [open $::env(TOUCHED_NETS)]
  set touched [lsearch -all -inline -not [split [read $channel] \n] ""]
  close $channel
  if {![llength $touched]} {
    fail "the patch touched no net ([file tail $::env(TOUCHED_NETS)] is empty)"
  }
  set prefixes [expr {$level eq "link_top" ? [list ""] : [lmap instance $::env(INSTANCES) {string cat $instance /}]}]

  note ""
  note "every path through a touched net: worst setup and hold slack of the paths through its driver, with their endpoints, and the"
  note "tightest slew, capacitance and fanout on its pins (value, then slack to the limit); a tied or unread net has no path"
  note "judged against margins of $::env(SETUP_MARGIN_NS) ns (setup), $::env(HOLD_MARGIN_NS) ns (hold) and $::env(LIMIT_MARGIN_PCT)% of the slew and capacitance limits"
  note [format "%-58s %-26s %5s %9s %9s %-16s %-16s %-16s %s" net driver loads setup_ns hold_ns slew_ns capacitance_pf fanout "setup endpoint, hold endpoint"]
  set judged 0
  foreach prefix $prefixes {
    foreach name $touched {
      set flat $prefix[string map {\\ ""} $name]
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $flat]]
      if {![llength $net]} {
        fail "touched net $flat is not in the netlists"
        continue
      }
      set drivers [sta::net_driver_pins $net]
      set loads [sta::net_load_pins $net]
      set driver [lindex $drivers 0]
      set cell [expr {[llength $drivers] ? [get_property [get_cells -quiet -of_objects $driver] ref_name] : ""}]
      if {[llength $drivers] && [string match sg13g2_tie* $cell]} {
        note [format "%-58s %-26s %5d %9s" $flat $cell [llength $loads] tied]
        continue
      }
      if {![llength $loads]} {
        note [format "%-58s %-26s %5d %9s" $flat $cell 0 unread]
        continue
      }
      if {[llength $drivers] != 1} {
        fail "touched net $flat has [llength $drivers] drivers"
        continue
      }
      incr judged
      set setup [path_slack $driver max]
      set hold [path_slack $driver min]
      set local {}
      foreach pin [concat $drivers $loads] {
        set pin_net [get_nets -quiet -of_objects $pin]
        if {[llength $pin_net]} {
          dict set local [get_full_name $pin_net] $pin_net
        }
      }
      set limits [limit_checks $flat [dict values $local]]
      set figures {}
      foreach {kind format} {slew %.3f capacitance %.4f fanout %.0f} {
        if {[dict exists $limits $kind]} {
          lassign [dict get $limits $kind] pin value slack
          lappend figures [format "$format/$format" $value $slack]
        } else {
          lappend figures none
          if {$kind ne "fanout"} {
            fail "no max $kind check on $flat"
          }
        }
      }
      set slacks {}
      set endpoints {}
      foreach {side result} [list setup $setup hold $hold] {
        if {![llength $result]} {
          lappend slacks none
          lappend endpoints -
          fail "no timed $side path through touched net $flat"
          continue
        }
        lassign $result slack endpoint
        lappend slacks [format %.3f $slack]
        lappend endpoints $endpoint
        set margin $::env([string toupper $side]_MARGIN_NS)
        if {$slack < $margin} {
          fail [format "%s slack %.3f ns through touched net %s, at %s, under the margin of %.2f ns for the estimate" \
            $side $slack $flat $endpoint $margin]
        }
      }
      note [format "%-58s %-26s %5d %9s %9s %-16s %-16s %-16s %s" $flat $cell [llength $loads] {*}$slacks {*}$figures [join $endpoints ", "]]
    }
  }
  note "touched nets judged $judged"
  if {!$judged} {
    fail "no touched net has a timed path"
  }
} message]

if {$status} {
  fail "the session stopped: $message"
}
finish
