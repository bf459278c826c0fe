set report_lines {}
proc say {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}
proc finish {verdict} {
  global report_lines
  say "mode-power $::env(LEVEL) $::env(MODE): $verdict"
  set file [open $::env(REPORT) w]
  puts $file [join $report_lines \n]
  close $file
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
proc fail {message} {
  say "FAIL $message"
  finish FAIL
}

# inputs
foreach name {LEVEL MODE LIBS NETLISTS SPEF SDC REPORT MIN_ANNOTATED_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "no $name given" }
}
set activity_kind [expr {[info exists ::env(SAIF)] && $::env(SAIF) ne "" ? "saif" : "tcl"}]
set activity_file [expr {$activity_kind eq "saif" ? $::env(SAIF) : [expr {[info exists ::env(ACTIVITY_TCL)] ? $::env(ACTIVITY_TCL) : ""}]}]
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
set inputs [concat $::env(LIBS) $::env(NETLISTS) $::env(SPEF) $::env(SDC) [list $activity_file]]
if {$partitions ne ""} { lappend inputs $partition_spef }
foreach file $inputs {
  if {$file eq "" || ![file readable $file] || [file size $file] == 0} { fail "input missing or empty: '$file'" }
}

# design
foreach lib $::env(LIBS) {
  if {[catch { read_liberty $lib } message]} { fail "liberty $lib not read: $message" }
}
foreach netlist $::env(NETLISTS) {
  if {[catch { read_verilog $netlist } message]} { fail "netlist $netlist not read: $message" }
}
if {[catch { link_design $::env(LEVEL) } message]} { fail "link of $::env(LEVEL): $message" }
set_cmd_units -time ns

# parasitics, the partitions' own under each instance
proc load_spef {file args} {
  set channel [open $file]
  set divider ""
  while {[gets $channel line] >= 0 && [string index $line 0] eq "*"} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
  }
  close $channel
  if {$divider ne "/"} { fail "parasitics $file give the divider '$divider', not '/'" }
  if {[catch { read_spef {*}$args $file } message]} { fail "parasitics $file not read: $message" }
}
load_spef $::env(SPEF)
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} { fail "no partition instance $instance" }
  load_spef $partition_spef -path $instance
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_drivers]} { fail "parasitic annotation not reported" }
say "level $::env(LEVEL), mode $::env(MODE), parasitics [file tail $::env(SPEF)], $bare_drivers drivers without parasitics"
if {$partitions ne ""} {
  say "partitions $partitions counted flat from their own netlist, parasitics and activity, not from a timing view"
}

# mode constraints
if {[catch { source $::env(SDC) } message]} { fail "constraints $::env(SDC): $message" }

# The timer would give every pin of a clock network the clock's whole activity,
# also behind a closed clock gate, so the clocks are taken out and the record
# sets the activity there too. Loads, drivers and case values stay.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} { delete_generated_clock $clock }
}
foreach clock [all_clocks] { delete_clock $clock }

# activity
# The simulator's record holds the nets of each module and no cell pins, which
# read_saif would annotate only at the ports. Each net's toggle count and high
# time is set here on every cell pin of that net instead.
proc read_record {file scope} {
  set channel [open $file]
  set path {}
  set in_net 0
  set nets [dict create]
  set scale ""
  set duration ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
      set scale [expr {$number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path [string map {\\ {}} $name]
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
      set where [join $path /]
      if {$where eq $scope} {
        dict set nets [string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
      } elseif {[string match $scope/* $where]} {
        dict set nets [string range $where [string length $scope]+1 end]/[string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
      }
    } elseif {$line eq "(NET"} {
      set in_net 1
    } elseif {$line eq ")"} {
      if {$in_net} { set in_net 0 } else { set path [lrange $path 0 end-1] }
    } elseif {$line ne "" && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VERSION|DATE|VENDOR)\M} $line]} {
      close $channel
      fail "unparsed line in $file: $line"
    }
  }
  close $channel
  if {$scale eq "" || $duration eq "" || $duration == 0} { fail "no TIMESCALE or DURATION in $file" }
  if {[dict size $nets] == 0} { fail "no net of scope $scope in $file" }
  return [list [expr {$scale * $duration}] $nets]
}

set unknown_pins 0
if {$activity_kind eq "saif"} {
  lassign [read_record $activity_file $::env(SCOPE)] window nets
  set window_ns [expr {$window * 1e9}]
  say [format "activity %s, scope %s, window %.1f ns, %d nets" [file tail $activity_file] $::env(SCOPE) $window_ns [dict size $nets]]
  if {[info exists ::env(WINDOW_NS)] && abs($window_ns - $::env(WINDOW_NS)) > 0.01} {
    fail "activity window $window_ns ns, the bench's window is $::env(WINDOW_NS) ns"
  }
  set net_pins [dict create]
  foreach instance [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      dict lappend net_pins [string map {\\ {}} [get_full_name [$pin net]]] $pin
    }
  }
  dict for {name pins} $net_pins {
    if {![dict exists $nets $name]} continue
    lassign [dict get $nets $name] t0 t1 tx tc
    # time spent unknown is left out of the duty
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.0}]
    if {2 * $tx > $t0 + $t1 + $tx} { incr unknown_pins [llength $pins] }
    set_power_activity -pins $pins -density [expr {$tc / $window_ns}] -duty $duty
  }
} else {
  say "activity [file tail $activity_file], per pin"
  # sign-off's activity file keeps its table in this namespace
  namespace eval ::so {}
  if {[catch { source $activity_file } message]} { fail "activity $activity_file not read: $message" }
}

# Every signal pin of a cell counts. A pin is annotated where its activity came
# from the record, not from propagation or a default.
set pins 0
set annotated 0
set unannotated {}
set listed [expr {[info exists ::env(LIST_UNANNOTATED)] ? $::env(LIST_UNANNOTATED) : 10}]
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { fail "no liberty cell for [get_full_name $instance]" }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user saif vcd}} {
      incr annotated
    } elseif {[llength $unannotated] < $listed} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
if {$pins == 0} { fail "no cell pins found" }
set share [expr {100.0 * $annotated / $pins}]
say [format "annotated %.2f %% of %d cell pins (at least %s), %d not" $share $pins $::env(MIN_ANNOTATED_PCT) [expr {$pins - $annotated}]]
foreach pin $unannotated { say "  not annotated: $pin" }
say "pins unknown in the simulation for over half the window: $unknown_pins"

# power
report_power -digits 6
set totals [sta::design_power [sta::cmd_scene]]
lassign [lrange $totals 0 3] internal switching leakage total
say [format "total_mw %.3f" [expr {$total * 1e3}]]
say [format "internal_mw %.3f" [expr {$internal * 1e3}]]
say [format "switching_mw %.3f" [expr {$switching * 1e3}]]
say [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
# share of each partition instance, the rest is the top's own
set instance_table [expr {[info exists ::env(INSTANCE_POWER)] ? $::env(INSTANCE_POWER) : ""}]
if {$partitions ne "" || $instance_table ne ""} {
  set own $total
  foreach instance $partitions {
    foreach kind {internal switching leakage total} { set partition_power($instance,$kind) 0.0 }
  }
  set rows {}
  foreach cell [sta::network_leaf_instances] {
    set name [get_full_name $cell]
    set instance [lindex [split $name /] 0]
    if {[info exists partition_power($instance,total)]} {
      foreach kind {internal switching leakage total} value [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 3] {
        set partition_power($instance,$kind) [expr {$partition_power($instance,$kind) + $value}]
      }
    } elseif {$instance_table ne ""} {
      lappend rows [join [concat [list [string map {\\ {}} $name] [get_property $cell ref_name]] \
        [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 3]] \t]
    }
  }
  foreach instance $partitions {
    say [format "partition %s total_mw %.3f" $instance [expr {$partition_power($instance,total) * 1e3}]]
    set own [expr {$own - $partition_power($instance,total)}]
  }
  if {$partitions ne ""} { say [format "top_own_mw %.3f" [expr {$own * 1e3}]] }

  # Each partition is one row, the sum of its cells, so that the top's grid
  # takes the partition's current at the pins of its macro.
  if {$instance_table ne ""} {
    foreach instance $partitions {
      set cell [get_cells $instance]
      lappend rows [join [list $instance [get_property $cell ref_name] $partition_power($instance,internal) \
        $partition_power($instance,switching) $partition_power($instance,leakage) $partition_power($instance,total)] \t]
    }
    set file [open $instance_table w]
    puts $file [join {instance cell internal_w switching_w leakage_w total_w} \t]
    puts $file [join $rows \n]
    close $file
    say "instance power of [llength $rows] instances written to [file tail $instance_table]"
  }
}
if {$share < $::env(MIN_ANNOTATED_PCT)} { fail [format "only %.2f %% of pins annotated" $share] }

# against a reference figure of sign-off
if {[info exists ::env(REFERENCE_JSON)] && $::env(REFERENCE_JSON) ne ""} {
  package require json
  if {![file readable $::env(REFERENCE_JSON)]} { fail "no reference $::env(REFERENCE_JSON)" }
  set channel [open $::env(REFERENCE_JSON)]
  set reference [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $reference figures power_mw]} { fail "no figure power_mw in $::env(REFERENCE_JSON)" }
  set reference_mw [dict get $reference figures power_mw]
  set difference [expr {100.0 * ($total * 1e3 - $reference_mw) / $reference_mw}]
  say [format "reference power_mw %.3f, difference %+.3f %% (at most %s)" $reference_mw $difference $::env(TOLERANCE_PCT)]
  if {abs($difference) > $::env(TOLERANCE_PCT)} { fail "total differs from the reference by over $::env(TOLERANCE_PCT) %" }
}
finish PASS
