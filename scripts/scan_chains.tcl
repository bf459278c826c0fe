set chains $::env(SCAN_CHAINS)

# edge-triggered cells of the kit: every cell with an ff group in its Liberty
set flop_masters {}
set channel [open $::env(FLOP_LIBERTY)]
set cell ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {[regexp {^\s*ff\s*\(} $line] && $cell ne "" && $cell ni $flop_masters} {
    lappend flop_masters $cell
  }
}
close $channel
if {![llength $flop_masters]} {
  puts "FAIL no edge-triggered cell found in $::env(FLOP_LIBERTY)"
  exit 1
}
set passing $::env(PASS_CELLS)
set lockup $::env(SCAN_LOCKUP)
set failures {}
set output [open $::env(CHAINS) w]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case [file tail $::env(CASE)] applied"
  source $::env(CASE)
}
write_verilog $::env(NETLIST)

proc passes {master} {
  foreach pattern $::passing {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# An AND gate whose other input is test_mode, held at 1 in shift, passes the chain.
proc enabled_by_test_mode {inst pin} {
  if {![string match "sg13g2_and2_*" [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
      return [from_port [$iterm getNet] test_mode]
    }
  }
  return 0
}

# whether a net is driven from the port through buffers and an even number of
# inverters, since repair may drive test_mode through an inverter pair
proc from_port {net port} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "sg13g2_buf_*" $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Where a net leads through buffers and inverters: scan inputs of registers,
# lockup latches, scan inputs of hardened blocks and scan output ports, each
# with the number of inversions on the way.
proc stops {net} {
  set found {}
  set front [list [list $net 0]]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match "scan_in*" $pin]} {
            lappend found [list block $inst $pin $inverted]
          }
        } elseif {$pin eq "SCD"} {
          lappend found [list register $inst $inverted]
        } elseif {$master eq $::lockup && $pin eq "D"} {
          lappend found [list latch $inst $inverted]
        } elseif {[passes $master] || [enabled_by_test_mode $inst $pin]} {
          set flip [expr {[string match "*inv*" $master] ? 1 : 0}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$inverted ^ $flip}]]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  $iterm getNet
}

set chain_totals {}
set chained [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend failures "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$start getNet]
  set inverted 0
  set registers 0
  set segments {}
  set end ""
  while {$end eq ""} {
    set found [stops $net]
    if {[llength $found] != 1} {
      set end "error"
      lappend failures "chain $chain: net [$net getName] after $registers registers leads to [llength $found] scan stops, not one"
      break
    }
    set stop [lindex $found 0]
    set inverted [expr {$inverted ^ [lindex $stop end]}]
    switch [lindex $stop 0] {
      register {
        incr registers
        dict set chained [[lindex $stop 1] getName] $chain
        set net [output_net [lindex $stop 1] Q]
      }
      latch {
        set net [output_net [lindex $stop 1] Q]
      }
      block {
        set inst [lindex $stop 1]
        set pin [lindex $stop 2]
        lappend segments $registers "[$inst getName]:[regsub {scan_in} $pin {scan_out}]"
        set registers 0
        set net [output_net $inst [regsub {scan_in} $pin {scan_out}]]
      }
      port {
        set end [lindex $stop 1]
      }
    }
    if {$net eq ""} {
      lappend failures "chain $chain ends on an output that drives no net"
      set end "error"
    }
  }
  if {$end ne "error" && $end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain from scan_in\[$chain\] ends at $end"
  }
  lappend segments $registers
  lappend chain_totals [tcl::mathop::+ {*}[lsearch -all -inline -regexp $segments {^[0-9]+$}]]
  puts $output "chain $chain segments $segments inverted $inverted end $end"
  puts "$design chain $chain: segments $segments, inverted $inverted, ends at $end"
}

# Every edge-triggered register on a chain, the spare flip-flops aside, scan
# register or not: a plain flip-flop left by a repair has no scan pins at all.
set registers_total 0
set off_chain {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $flop_masters || [string match "spare_*" $name]} {
    continue
  }
  incr registers_total
  if {![dict exists $chained $name]} {
    lappend off_chain "$name ([[$inst getMaster] getName])"
  }
}
set on_chains [tcl::mathop::+ {*}$chain_totals]
puts $output "registers $registers_total on chains $on_chains"
puts "$design: $registers_total edge-triggered registers besides the spares, $on_chains on the chains"
if {[llength $off_chain]} {
  lappend failures "[llength $off_chain] registers are on no chain: [join $off_chain {, }]"
}
if {[dict size $chained] != $on_chains} {
  lappend failures "[expr {$on_chains - [dict size $chained]}] registers stand on the chains twice"
}

foreach failure $failures {
  puts $output "FAIL $failure"
  puts "FAIL $failure"
}
close $output
exit [expr {[llength $failures] > 0}]
