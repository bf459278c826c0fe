# The outside share of each port group in a mode, from the partition's sign-off
# configuration: the first [[timing.port]] entry that names the group's pins
# and the mode binds, as in the sign-off. Returns a list of {pattern direction ns}.
proc port_budgets {file mode} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set entries {}
  foreach block [lrange [split [string map {"[[timing.port]]" \x01} $text] \x01] 1 end] {
    set block [lindex [split [string map {"\n\[" \x02} $block] \x02] 0]
    if {![regexp -line {^name = "([^"]+)"} $block -> pattern]} {
      error "a \[\[timing.port\]\] entry of [file tail $file] has no name"
    }
    if {[regexp -line {^modes = \[([^\]]*)\]} $block -> modes] && [string first "\"$mode\"" $modes] < 0} {
      continue
    }
    foreach direction {input output} {
      if {[regexp -line "^${direction}_ns = \\\[\\s*(\[0-9.\]+)\\s*,\\s*(\[0-9.\]+)\\s*\\\]" $block -> low high]} {
        lappend entries [list $pattern [expr {$direction eq "input" ? "in" : "out"}] $high]
      } elseif {[regexp -line "^${direction}_" $block]} {
        error "unparsed ${direction} budget of $pattern in [file tail $file]"
      }
    }
  }
  if {![llength $entries]} {
    error "no port budget for mode $mode found in [file tail $file]"
  }
  return $entries
}

proc budget_of {budgets pin direction} {
  foreach entry $budgets {
    lassign $entry pattern entry_direction ns
    if {$entry_direction eq $direction && [string match $pattern $pin]} {
      return $ns
    }
  }
  return ""
}

# the mode of a constraints file named LEVEL.MODE.sdc
proc sdc_mode {path} {
  lindex [split [file tail $path] .] end-1
}
