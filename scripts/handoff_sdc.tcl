# Budgets against a reference pin become plain delays. The level's own SDC is
# sourced on the hand-off netlist and one corner's parasitics, and the clock
# arrival at the register that the helper picks is taken into each budget.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
uplevel #0 [list source $::env(SOURCE_SDC)]

# early and late arrival of the rising clock edge at a pin
proc rise_arrival {clock pin} {
  sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  list $early $late
}

# The conversion runs inside a proc, so that its own variables leave the SDC's
# globals (budget, outside) as they are.
proc write_plain {} {
  # commands of the source, whole
  set channel [open $::env(SOURCE_SDC)]
  set commands {}
  set command ""
  foreach line [split [read $channel] \n] {
    append command $line
    if {[info complete $command\n]} {
      lappend commands $command
      set command ""
    } else {
      append command \n
    }
  }
  close $channel

  set entries {}
  foreach command $commands {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $command]} {
      continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> variable clock]} {
      set words [set ::$variable]
      if {[lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave no reference pin ($words): is the clock propagated?"
      }
      set reference [lindex $words 3]
      lassign [rise_arrival $clock $reference] early late
      set mean [mean_clock_arrival $clock]
      set arrival($variable) [list $clock $early $late]
      set text [list \
        "# Budgets on $clock count from the mean clock arrival at the registers, which is" \
        [format "# %.4f ns at the %s corner with these parasitics. The register nearest the mean" $mean $::env(CORNER)] \
        "# ([get_full_name $reference])" \
        [format "# sees the rising edge at %.4f ns early and %.4f ns late. Each delay below is its" $early $late] \
        "# budget with that arrival taken in as the sign-off's timer takes a reference pin's," \
        "# late for -max and early for -min: inputs add it and outputs take it off." \
        "set_propagated_clock \[all_clocks\]"]
      lappend entries [join $text \n]
      continue
    }

    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\[[^][]*\]|\S+)\s+(\S.*)$} $command \
        -> name variable side value objects]} {
      if {![info exists arrival($variable)]} {
        error "\$$variable is not from at_mean_arrival: $command"
      }
      lassign $arrival($variable) clock early late
      set budget [uplevel #0 [list expr $value]]
      set delay [dict get [dict create \
        set_input_delay-max [expr {$budget + $late}] set_input_delay-min [expr {$budget + $early}] \
        set_output_delay-max [expr {$budget - $late}] set_output_delay-min [expr {$budget - $early}]] $name$side]
      lappend entries [format "%s -clock %s %s %.4f %s" $name $clock $side $delay $objects]
      continue
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|::clock_arrival|\{\*\}\$|(^|\n)\s*source\s} $command]} {
      error "no plain form for this line of [file tail $::env(SOURCE_SDC)]: $command"
    }
    lappend entries $command
  }

  set channel [open $::env(HANDOFF_SDC) w]
  puts $channel [string trim [join $entries \n]]
  close $channel
  puts "handoff_sdc: [file tail $::env(HANDOFF_SDC)] written from [file tail $::env(SOURCE_SDC)]"
  foreach variable [array names arrival] {
    lassign $arrival($variable) clock early late
    puts "handoff_sdc: $clock arrival at the reference pin, early $early ns, late $late ns"
  }
}

write_plain
