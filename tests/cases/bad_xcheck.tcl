# A copy of the fabric input stage whose skid flag has lost its reset: the
# ready that it drives is unknown after reset, which the four-state check
# must report.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
set broken [string map [list "      skid_valid <= 1'b0;\n" ""] $text]
if {$broken eq $text} {
  puts "bad_xcheck: the reset of skid_valid is not in [file tail $source]"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel $broken
close $channel
