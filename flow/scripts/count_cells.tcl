# Cell counts of a flat netlist, by kind. Logic cells leave out buffers and ties.
set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

set counts [dict create]
foreach {match cell} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $text] {
  dict incr counts $cell
}

set kinds {buffers {^sg13g2_buf_} ties {^sg13g2_tie} inverters {^sg13g2_inv_} registers {^sg13g2_s?df}
  latches {^sg13g2_dl[lh]} clock_gates {gcp_} macros {^RM_IHPSG13_}}
set total 0
set tally [dict create]
dict for {cell count} $counts {
  incr total $count
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $cell]} {
      dict incr tally $kind $count
    }
  }
}

puts [format "%-12s %7d" cells $total]
foreach {kind pattern} $kinds {
  puts [format "%-12s %7d" $kind [expr {[dict exists $tally $kind] ? [dict get $tally $kind] : 0}]]
}
set plain [expr {[dict exists $tally buffers] ? [dict get $tally buffers] : 0}]
incr plain [expr {[dict exists $tally ties] ? [dict get $tally ties] : 0}]
puts [format "%-12s %7d" logic_cells [expr {$total - $plain}]]
