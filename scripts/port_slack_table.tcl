# Partition port slack by instance and port class from the flat timing reports,
# as a reStructuredText table: tclsh port_slack_table.tcl FLAT_DIR
set flat [lindex $argv 0]
set classes {
  lanes-in {lane_rx_data}
  lanes-out {lane_tx_data}
  north-out {rx_data rx_header rx_valid rx_pending_* tx_credit_* status_data}
  north-in {tx_data tx_header tx_valid rx_grant_* cfg_* status_select rst_n}
  scan {scan_out scan_in scan_en test_mode}
}
set columns {{func slow setup} {func fast hold} {func150 slow setup} {func150 fast hold} {shift slow setup} {shift fast hold} {capture slow setup} {capture fast hold}}
set worst [dict create]
foreach column $columns {
  lassign $column mode corner kind
  set file [file join $flat $corner.$mode.rpt]
  if {![file exists $file]} {
    puts stderr "port_slack_table: no report $file"
    exit 1
  }
  set channel [open $file]
  set inside 0
  set rows 0
  foreach line [split [read $channel] \n] {
    if {[string match "port slack, corner*" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[string trim $line] eq "" || [string match "north-edge*" $line] || [string match "lane row*" $line]} {
      set inside 0
      continue
    }
    if {[lindex $line 0] eq "instance"} continue
    lassign $line instance group direction bits setup hold
    set value [expr {$kind eq "setup" ? $setup : $hold}]
    foreach {class groups} $classes {
      if {$group ni $groups} continue
      if {![string is double -strict $value]} continue
      set key [list $instance $class $column]
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    incr rows
  }
  close $channel
  if {!$rows} {
    puts stderr "port_slack_table: no port slack table in $file"
    exit 1
  }
}
set rule "======== ========= [join [lrepeat [llength $columns] ============] { }]"
puts $rule
puts [format "%-8s %-9s %s" instance ports [join [lmap column $columns {format %-12s [lrange $column 0 1]}] " "]]
puts [format "%-8s %-9s %s" "" "" [join [lmap column $columns {format %-12s "[lindex $column 2] (ns)"}] " "]]
puts $rule
foreach instance {u_port0 u_port1 u_port2 u_port3} {
  foreach {class groups} $classes {
    set cells {}
    foreach column $columns {
      set key [list $instance $class $column]
      if {[dict exists $worst $key]} {
        lappend cells [format %-12.3f [dict get $worst $key]]
      } else {
        lappend cells [format %-12s none]
      }
    }
    puts [format "%-8s %-9s %s" $instance $class [join $cells " "]]
  }
}
puts $rule
