# The results of a check's sessions: each report's figures and failures, and
# one closing line. A report that is missing or ends without a result fails.
set name [lindex $argv 0]
set failed 0

foreach report [lrange $argv 1 end] {
  if {![file exists $report]} {
    puts "FAIL [file tail $report] was not written"
    set failed 1
    continue
  }
  set channel [open $report]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  if {![regexp {^(.*): (PASS|FAIL)$} [lindex $lines end] -> label result]} {
    puts "FAIL [file tail $report] ends without a result"
    set failed 1
    continue
  }
  set figures {}
  foreach line $lines {
    if {[regexp {^([a-z_]+_(ns|pct)) (\S+)} $line -> figure unit value]} {
      lappend figures "$figure $value"
    }
  }
  puts [format "%-32s %s  %s" $label [join $figures ", "] $result]
  foreach line $lines {
    if {[string match "FAIL *" $line]} {
      puts "  $line"
    }
  }
  if {$result ne "PASS"} {
    set failed 1
  }
}

puts [expr {$failed ? "$name: FAIL" : "$name: PASS"}]
exit $failed
