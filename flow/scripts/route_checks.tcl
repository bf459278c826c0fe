set mode [lindex [split [file tail [file rootname $::env(MODE_SDC)]] .] end]
set corner $::env(CORNER)
set failures {}
set report [open $::env(REPORT) w]

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# slack, on extracted wires with the tree propagated
puts $report "mode $mode $corner"
foreach {name side} {setup max hold min} {
  set worst [worst_slack -$side]
  puts $report [format "${name}_wns_ns %.3f" $worst]
  puts $report [format "${name}_tns_ns %.3f" [total_negative_slack -$side]]
  if {$worst < 0} {
    lappend failures "$name slack [format %.3f $worst] ns"
  }
}
sta::with_output_to_variable paths {report_checks -path_delay max -group_path_count 3 -format end}
puts $report [string trim $paths]
sta::with_output_to_variable paths {report_checks -path_delay min -group_path_count 3 -format end}
puts $report [string trim $paths]

# Insertion at every clocked pin of the registers and SRAMs, early and late
# averaged, and its spread
set arrivals {}
foreach pin [all_registers -clock_pins] {
  sta::with_output_to_variable text {report_arrival $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  }
}
if {[llength $arrivals]} {
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  puts $report [format "clock pins %d insertion_ns %.3f to %.3f skew_ns %.3f (%s, %s)" \
    [llength $arrivals] $first $last [expr {$last - $first}] $first_pin $last_pin]
  foreach entry $arrivals {
    if {[string match "*u_macro/*" [lindex $entry 1]]} {
      puts $report [format "clock sram %s %.3f" [lindex $entry 1] [lindex $entry 0]]
    }
  }
} else {
  lappend failures "no clock arrival read at the registers"
}

# hold buffers against the cell area, fill, taps and macros aside
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts $report [format "hold buffers %d area_um2 %.0f of %.0f (%.2f%%)" $hold_count $hold_area $cell_area $hold_share]
if {$hold_share >= 8.0} {
  lappend failures [format "hold buffers take %.2f%% of the cell area" $hold_share]
}

# limits of the libraries and the constraints
sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $limits] ne ""} {
  lappend failures "electrical limits:\n[string trim $limits]"
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "route check $mode $corner: FAIL" : "route check $mode $corner: PASS"}]
close $report
exit [expr {[llength $failures] > 0}]
