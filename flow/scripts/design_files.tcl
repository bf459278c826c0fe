# RTL files of a level, from its design description
package require json
set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel
puts [join [lmap file [dict get $design files] {file join [lindex $argv 1] $file}]]
