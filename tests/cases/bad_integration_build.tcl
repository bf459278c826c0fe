# A build folder that links every report of a release build but one. With
# kind cut, the slow func flat timing report ends in the middle of a line of
# its port slack table, as a report cut short by a full disk would; with kind
# missing, the top's hand-off abstract is absent. The tables must stop there.
lassign $argv source target kind
file delete -force $target

# real folders down to the broken file, every other entry linked
proc shadow {source target path} {
  set from $source
  set to $target
  foreach part [file split $path] {
    file mkdir $to
    foreach entry [glob -nocomplain -tails -directory $from *] {
      if {$entry ne $part} {
        file link -symbolic [file join $to $entry] [file join $from $entry]
      }
    }
    set from [file join $from $part]
    set to [file join $to $part]
  }
  return [list $from $to]
}

switch -- $kind {
  cut {
    lassign [shadow $source $target [file join checks flat slow.func.rpt]] report copy
    set channel [open $report]
    set text [read $channel]
    close $channel
    set start [string first "\nu_port1  rx_header " [string range $text [string first "\nport slack, corner slow" $text] end]]
    if {$start < 0} {
      puts stderr "bad_integration_build: no port slack line of u_port1 rx_header in $report"
      exit 1
    }
    set start [expr {$start + [string first "\nport slack, corner slow" $text]}]
    set channel [open $copy w]
    puts -nonewline $channel [string range $text 0 [expr {$start + 30}]]
    close $channel
  }
  missing {
    shadow $source $target [file join handoff link_top link_top.lef]
  }
  default {
    puts stderr "bad_integration_build: kind is cut or missing, not '$kind'"
    exit 1
  }
}
