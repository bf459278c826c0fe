# A copy of a level's sign-off output whose per-instance power ends in the
# middle of a line, as a report cut short by a full disk would: the breakdown
# must stop on that line.
lassign $argv source target
file delete -force $target
file mkdir [file join $target power]
foreach item {activity layout report.json power/mode.sdc} {
  file link -symbolic [file join $target $item] [file join $source $item]
}

set channel [open [file join $source power instances.tsv]]
set text [read $channel]
close $channel
set cut [expr {[string first "\n" $text [expr {[string length $text] / 2}]] + 4}]
set channel [open [file join $target power instances.tsv] w]
puts -nonewline $channel [string range $text 0 $cut]
close $channel
