# The expected length and inversion of each top chain, from the traced chains
# of both levels, as plusargs for the scan shift testbench.
lassign $argv top_file port_file args_file

proc read_chains {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set chains [dict create]
  set counted 0
  foreach line $lines {
    if {[string match "FAIL *" $line]} {
      error "[file tail $file]: $line"
    }
    if {[regexp {^chain (\d+) segments (.*) inverted (\d) end (\S+)$} $line -> chain segments inverted end]} {
      dict set chains $chain [list $segments $inverted]
    } elseif {[string match "registers *" $line]} {
      set counted 1
    } else {
      error "[file tail $file]: unparsed line: $line"
    }
  }
  if {!$counted} {
    error "[file tail $file]: no count of the registers on the chains, so the trace did not finish"
  }
  return $chains
}

set top [read_chains $top_file]
set port [read_chains $port_file]
if {![dict size $top]} {
  error "no chain in [file tail $top_file]"
}
set args {}
dict for {chain entry} $top {
  lassign $entry segments inverted
  set length 0
  set path {}
  foreach segment $segments {
    if {[string is integer -strict $segment]} {
      incr length $segment
      lappend path "top $segment"
    } elseif {[regexp {^(\S+):scan_out\[(\d+)\]$} $segment -> instance inner]} {
      if {![dict exists $port $inner]} {
        error "$instance chain $inner is not in [file tail $port_file]"
      }
      lassign [dict get $port $inner] inner_segments inner_inverted
      incr length [lindex $inner_segments 0]
      set inverted [expr {$inverted ^ $inner_inverted}]
      lappend path "$instance [lindex $inner_segments 0]"
    } else {
      error "unparsed segment $segment of chain $chain"
    }
  }
  lappend args "+length$chain=$length" "+inverted$chain=$inverted"
  puts "top chain $chain: $length registers ([join $path {, }]), inverted $inverted"
}
set channel [open $args_file w]
puts $channel [join $args \n]
close $channel
