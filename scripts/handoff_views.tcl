# Views of the top as a block of the chip at one corner: the Liberty timing
# model from both levels' netlists with the sign-off's parasitics, and the LEF
# abstract once.
set handoff [file dirname [file dirname [file normalize $::env(LIBERTY)]]]
set corner $::env(CORNER)

# abstract
if {[info exists ::env(LEF)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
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

  # A design linked from netlists cannot stand beside a database in one
  # session, so the timing model is written by a second session of this script.
  unset ::env(LEF)
  exec [info nameofexecutable] -no_init -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr
  exit 0
}

# both levels as netlists
# The partitions go in as netlists with their sign-off SPEF of this corner, not
# as their Liberty views, because the views carry the flow's nominal extraction
# while the sign-off takes maximum RC at slow and minimum at fast. With the
# views the model's lane ports came out about 90 ps early.
set libraries [lsearch -all -inline -not -glob $::env(LIBS) */link_port.*.lib]
set port_netlist $handoff/link_port/link_port.v
set port_spef $handoff/link_port/link_port.$corner.spef
set top_netlist $handoff/link_top/link_top.v
foreach file [list $port_netlist $port_spef $top_netlist $::env(SPEF)] {
  if {![file exists $file]} {
    puts "handoff_views: no $file"
    exit 1
  }
}

# SRAM models of the corner, one file for each macro of the partition
set channel [open $port_netlist]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
close $channel
foreach macro $macros {
  set files [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${corner}_*.lib]
  if {[llength $files] != 1} {
    puts "handoff_views: [llength $files] Liberty files of $macro at $corner"
    exit 1
  }
  lappend libraries {*}$files
}

foreach lib $libraries {
  read_liberty $lib
}
read_verilog $port_netlist
read_verilog $top_netlist
link_design link_top
read_spef $::env(SPEF)
set instances [lmap cell [get_cells -filter "ref_name == link_port" *] {get_full_name $cell}]
if {[llength $instances] != 4} {
  puts "handoff_views: [llength $instances] partition instances linked, not 4"
  exit 1
}
foreach instance $instances {
  read_spef -path $instance $port_spef
}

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

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name link_top_$corner $::env(LIBERTY)
puts "handoff_views: [file tail $::env(LIBERTY)] written from [file tail $top_netlist] and [file tail $port_netlist]\
  ([join $instances {, }]), [file tail $::env(SPEF)], [file tail $port_spef] and [file tail $sdc]"
