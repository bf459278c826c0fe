# Partition views for the top at one corner: Liberty of the placed or routed
# design, the routed one's parasitics, and its LEF once. The drivers of the SDC
# go, since the timing model would count the clock port's driving cell into
# every arc.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED)

set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set views $::env(VIEWS)
set sdc $views/[file rootname [file tail $::env(SDC_FILE)]]_no_drivers.sdc
set channel [open $sdc w]
# The case analysis of the scan pins goes too, so that the views carry the scan
# arcs (scan_in setup, scan_out from the clock) that the top times in shift mode.
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*(scan_en|test_mode)}]
puts $channel [join $lines \n]
close $channel

source $::env(PLATFORM_DIR)/setRC.tcl
set design [[ord::get_db_block] getName]
if {$::env(PARASITICS) eq "extracted" && [info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
  # the sign-off's extraction of this corner, with its maximum or minimum RC
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set spef [glob -nocomplain $::env(VIEW_SPEF_DIR)/$::env(CORNER)_*.spef]
  if {[llength $spef] != 1} {
    utl::error FLW 808 "expected one $::env(CORNER) parasitics file in $::env(VIEW_SPEF_DIR), found [llength $spef]"
  }
  read_spef [lindex $spef 0]
  file copy -force [lindex $spef 0] $views/${design}_$::env(CORNER).spef
} elseif {$::env(PARASITICS) eq "extracted"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${design}_$::env(CORNER).spef
} else {
  read_sdc $sdc
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# mean clock arrival at the registers and SRAMs from the clock pin, which the top's
# flow needs to time the north edge against the budgets. The spare flip-flops have no
# clock and stand apart; any other register without a clock arrival stops the flow.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match "spare_*" [get_full_name [get_property $pin instance]]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 832 "no clock arrival at [get_full_name $pin]: $arrival"
  }
  lappend arrivals $arrival
}
set channel [open $views/${design}_$::env(CORNER).clock w]
puts $channel [format "mean_clock_arrival_ns %.4f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $channel
write_timing_model -library_name ${design}_$::env(CORNER) $views/${design}_$::env(CORNER).lib
if {![file exists $views/$design.lef]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
