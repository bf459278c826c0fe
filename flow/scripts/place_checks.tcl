set mode [lindex [split [file tail [file rootname $::env(MODE_SDC)]] .] end]
set failures {}
set report [open $::env(REPORT) w]

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED)
source $::env(PLATFORM_DIR)/setRC.tcl

# Note every pattern of the constraints that matches nothing, the same pattern
# asked for again quietly, one at a time.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unguarded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::unguarded_COMMAND {*}$args]
    if {[lsearch -regexp $args {^-(of_objects|filter|quiet)$}] < 0} {
      foreach pattern [join [lsearch -all -inline -not -regexp $args {^-}]] {
        if {[llength [::unguarded_COMMAND -quiet $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $result
  }]
}
read_sdc $::env(MODE_SDC)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# endpoints without a check, registers without a clock; the spare flip-flops
# have their clock pins tied by design and are left out
sta::with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
set listed [lmap line [split [string trim $setup_text] \n] {
  expr {[regexp {^\s+spare_[0-9]+_} $line] ? [continue] : $line}
}]
if {[llength [lsearch -all -regexp $listed {^\s+\S}]] || [llength [lsearch -all -regexp $listed {^\S}]] > [llength [lsearch -all -regexp $listed {unclocked register/latch pins}]]} {
  lappend failures "unconstrained:\n[join $listed \n]"
}

# slack at the slow corner, ideal clocks, wires estimated from the placement
estimate_parasitics -placement
puts $report "mode $mode"
puts $report [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [worst_slack -min]]
sta::with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -format end}
puts $report [string trim $paths]

# macros: fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies: every supply pin on a net, and each grid joined to every cell
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  lappend failures "[llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "place check $mode: FAIL" : "place check $mode: PASS"}]
close $report
exit [expr {[llength $failures] > 0}]
