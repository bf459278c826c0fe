# Views of the top as a block of the chip at one corner: the Liberty timing
# model from the routed database with the sign-off's parasitics, and the LEF
# abstract once.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The driving cells go, or the model would count the clock port's driver into
# every arc. The case analysis of the scan pins goes too, so that the model
# carries the scan arcs (scan_in setup, scan_out from the clock) for the chip's
# shift mode, as the partition's views do.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*(scan_en|test_mode)}]
set sdc $::env(MODEL_SDC)
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(LIBERTY)
puts "handoff_views: [file tail $::env(LIBERTY)] written from [file tail $::env(DATABASE)], [file tail $::env(SPEF)] and [file tail $sdc]"

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)

  # The top layer carries the supply straps alone, which are pins of the
  # abstract: its obstruction over the whole outline would hide them from the
  # chip's router, so it goes where no signal wire lies on that layer, as read
  # from the NETS section of the DEF beside the database.
  set def [file rootname $::env(DATABASE)].def
  if {![file exists $def]} {
    puts "handoff_views: no $def to read the signal wiring from"
    exit 1
  }
  set channel [open $def]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} {
    puts "handoff_views: no NETS section in [file tail $def]"
    exit 1
  }
  set signal_wires [regexp -all {TopMetal2} [string range $text $start $end]]
  if {$signal_wires == 0} {
    set channel [open $::env(LEF)]
    set text [read $channel]
    close $channel
    set pattern {\n    LAYER TopMetal2 ;\n     RECT  [0-9. ]+;}
    if {[regsub -all $pattern $text {} text] != 1} {
      puts "handoff_views: no single TopMetal2 obstruction found in [file tail $::env(LEF)]"
      exit 1
    }
    set channel [open $::env(LEF) w]
    puts -nonewline $channel $text
    close $channel
    puts "handoff_views: TopMetal2 obstruction left out, since only the supply straps use that layer"
  } else {
    puts "handoff_views: TopMetal2 obstruction kept, signal wiring uses that layer ($signal_wires shapes)"
  }
  puts "handoff_views: [file tail $::env(LEF)] written from [file tail $::env(DATABASE)]"
}
