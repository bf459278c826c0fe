# Delay of the partitions' clock pins, in steps of one buffer between the spine's tap
# and the pin, and of the divider's tap. Sourced by the hooks after the tree and after global routing.

proc top_add_delay {inst pin prefix} {
  set block [ord::get_db_block]
  set owner [$block findInst $inst]
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  set iterm [$owner findITerm $pin]
  set index 1
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set name ${prefix}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm X] connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu 4]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $owner setDoNotTouch $kept
}

proc top_partition_add_delay {partition} {
  top_add_delay $partition clk_core clock_delay_$partition
}

# takes out the buffer next to the pin; false when none is left
proc top_partition_remove_delay {partition} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $partition] findITerm clk_core]
  set net [$iterm getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  $iterm disconnect
  $driver setDoNotTouch 0
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}

# steps the pin's arrival to within 50 ps of the target
proc top_partition_aim {partition target parasitics} {
  set pin [get_pins $partition/clk_core]
  for {set step 0} {$step < 12} {incr step} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $target - 0.05} {
      top_partition_add_delay $partition
    } elseif {$arrival > $target + 0.05} {
      if {![top_partition_remove_delay $partition]} break
    } else {
      break
    }
    estimate_parasitics -$parasitics
  }

  # Finer steps: the size of the buffer next to the pin. Drives 1 and 2 are left
  # out, since their delay follows the pin's wire, which the global routes read
  # low: on trial t150-3 a drive-2 buffer put u_port3's registers 0.12 ns later
  # on the routed layout than aimed, where drive 8 at the other pins kept them
  # within 0.01 ns.
  set driver ""
  set net [[[[ord::get_db_block] findInst $partition] findITerm clk_core] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "" && [string match clock_delay_* [$driver getName]]} {
    $driver setDoNotTouch 0
    set best {}
    foreach size {4 8 16} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
      estimate_parasitics -$parasitics
      set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $size $miss]
      }
    }
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 0]]
    $driver setDoNotTouch 1
    estimate_parasitics -$parasitics
  }
  utl::report [format "%s/clk_core at %.3f ns, aimed at %.3f ns" $partition [get_property $pin arrival_max_rise] $target]
}

# worst hold slack at a set of pins or ports
proc top_hold_slack {objects} {
  set worst 1e9
  foreach object $objects {
    set slack [get_property $object slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# mean clock arrival at the scan registers of a clock
proc top_clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match sg13g2_sdf* [get_property [get_property $pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

# the partition's own clock latency: the mean arrival at its registers and SRAMs
# from its clock pin, as its slow view was written. The midpoint of the view's
# early and late tree paths lay 0.18 ns below the mean once the partition had
# clock gates, which left the partitions late against the top's registers.
proc top_partition_latency {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_clock_arrival_ns\s+([0-9.]+)} $text -> latency]} {
    utl::error FLW 806 "no mean clock arrival in $file"
  }
  return $latency
}
