# Hold a floorplanned or placed partition to its floorplan and scan targets.
# Environment: DATABASE, STAGE (floorplan or placed), the level's settings,
# and optionally CASE, a script that alters the design before the checks.
read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc um {value} {
  expr {$value / $::dbu}
}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_middle_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set core_middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]

# outline: width as set, and the top's north strip at least 400 um
set top_width [expr {4 * $die_width + 3 * 40 + 2 * 20}]
set strip [expr {$top_width / 1.5 - $die_height - 2 * 20}]
puts [format "outline %.2f x %.2f um, top die %.0f x %.0f um, north strip %.0f um" \
  $die_width $die_height $top_width [expr {$top_width / 1.5}] $strip]
check {abs($die_width - $::env(FLOORPLAN_WIDTH)) < 0.01} "die width [format %.2f $die_width] um is not $::env(FLOORPLAN_WIDTH) um"
check {$strip >= 400} "north strip of the top [format %.0f $strip] um is under 400 um"

# utilization: cells and macros over the core, fill aside, 52% at the floorplan
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%% at the %s stage" $utilization $stage]
if {$stage eq "floorplan"} {
  check {abs($utilization - 52.0) <= 0.5} [format "utilization %.1f%% is not 52%%" $utilization]
} else {
  check {$utilization >= 50.0 && $utilization <= 60.0} [format "$stage utilization %.1f%% lies outside 50 to 60%%" $utilization]
}

# macros: replay buffer west and east in the southern half, ledger west in the
# northern half, pins toward the centre, fixed
proc macro_like {part} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match "*$part*" [$inst getName]] ? $inst : [continue]}
  }
}
set macros {}
foreach {part side half} {replay_lo west south replay_hi east south ledger west north} {
  set found [macro_like $part]
  check {[llength $found] == 1} "[llength $found] macros named like $part"
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  lappend macros $inst
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + [um [[$iterm getBBox] xCenter]]}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set centre_x [um [$box xCenter]]
  puts [format "macro %s %s at (%.2f %.2f) to (%.2f %.2f), pins to the %s" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [expr {$pin_x > $centre_x ? "east" : "west"}]]
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "macro [$inst getName] is not fixed"
  if {$side eq "west"} {
    check {[$box xMin] == [$core xMin]} "macro [$inst getName] is not on the west edge of the core"
    check {$pin_x > $centre_x} "macro [$inst getName] does not face the centre with its pins"
  } else {
    check {[$box xMax] == [$core xMax]} "macro [$inst getName] is not on the east edge of the core"
    check {$pin_x < $centre_x} "macro [$inst getName] does not face the centre with its pins"
  }
  if {$half eq "south"} {
    check {[um [$box yMax]] <= $core_middle_y} "macro [$inst getName] reaches into the northern half"
  } else {
    check {[um [$box yMin]] >= $core_middle_y} "macro [$inst getName] reaches into the southern half"
  }
}

# keep-outs: no cell within the halo of a macro, nor within the wider one on its pin side
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set pin_halo [expr {$::env(MACRO_PIN_HALO) * $dbu}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set left [expr {[$keep xMin] - ([$macro getOrient] eq "R270" ? $pin_halo : $halo)}]
    set right [expr {[$keep xMax] + ([$macro getOrient] eq "R90" ? $pin_halo : $halo)}]
    if {[$box xMax] > $left && [$box xMin] < $right
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
check {[llength $intruders] == 0} "[llength $intruders] cells inside macro keep-outs, such as [lrange $intruders 0 2]"

# pins: lanes on the south edge with lanes 0 and 1 in the west half, the rest
# on the north edge, the clock at the north centre, signals on Metal5 or below,
# supplies on TopMetal1
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set top_signal [lsearch $layers $::env(MAX_ROUTING_LAYER)]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set on_south [expr {[$box yMin] == [$die yMin]}]
      set on_north [expr {[$box yMax] == [$die yMax]}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      if {[lsearch $layers $layer] > $top_signal} {
        lappend misplaced "$name on $layer"
      }
      if {[regexp {^lane_[rt]x_data\[(\d+)\]$} $name -> bit]} {
        set west [expr {$x < $die_width / 2}]
        if {!$on_south || $west != ($bit < 32)} {
          lappend misplaced "$name at x [format %.1f $x] on the [expr {$on_south ? "south" : "wrong"}] edge"
        }
      } elseif {!$on_north} {
        lappend misplaced "$name off the north edge"
      } elseif {$name eq "clk_core" && abs($x - $die_width / 2) > 0.05 * $die_width} {
        lappend misplaced "clk_core at x [format %.1f $x], not at the north centre"
      }
    }
  }
}
check {[llength $misplaced] == 0} "[llength $misplaced] pins off their side or layer, such as [lrange $misplaced 0 4]"

# routing layers of the flow, and no grid above TopMetal1
check {$::env(MAX_ROUTING_LAYER) eq "Metal5"} "signals may route up to $::env(MAX_ROUTING_LAYER), not Metal5"
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni $grid_layers} {
        lappend grid_layers $layer
      }
    }
  }
}
puts "grid layers: [lsort $grid_layers]"
check {"TopMetal2" ni $grid_layers} "the grid reaches TopMetal2"
check {"TopMetal1" in $grid_layers && "Metal1" in $grid_layers} "the grid lacks Metal1 rails or TopMetal1 straps"

# scan chains, traced from scan_in through each register's scan input to the
# lockup latch and its test_mode gate at scan_out; scan_en reaches every
# register through fanout 8 at most
# loads of a net through buffers and inverter pairs; a load behind an odd
# number of inverters comes back marked inverted
proc sinks {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL"} {
      # antenna diode
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    set out [$output getNet]
    if {[is_buffer $cell] && $out ne "NULL"} {
      lappend found {*}[sinks $out $inverted]
    } elseif {[string match "sg13g2_inv_*" $cell] && $out ne "NULL"} {
      lappend found {*}[sinks $out [expr {!$inverted}]]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# buffers, with the delay cells that hold repair adds
proc is_buffer {cell} {
  expr {[string match "sg13g2_buf_*" $cell] || [string match "sg13g2_dlygate*" $cell]}
}

# the cell that drives a net, looking back through buffers
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# the net that a buffer tree starts from, as the clock tree's root net
proc root_through_buffers {net} {
  while {[set buffer [lindex [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] && [is_buffer [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }] 0]] ne ""} {
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}

if {$stage in {placed routed}} {
  set chains $::env(SCAN_CHAINS)
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match "spare_*" [$inst getName]]} {
      dict set registers [$inst getName] 0
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set latch ""
    while {$net ne "NULL" && $length <= [dict size $registers]} {
      set next "NULL"
      foreach sink [sinks $net] {
        lassign $sink iterm inverted
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set lockup [expr {$pin eq "D" && [[$inst getMaster] getName] eq $::env(SCAN_LOCKUP)}]
        if {$inverted && ($pin eq "SCD" || $lockup)} {
          lappend failures "scan chain $chain is inverted at [$inst getName]"
        }
        if {$pin eq "SCD"} {
          if {$next ne "NULL"} {
            lappend failures "scan chain $chain forks at [$net getName]"
          }
          dict incr registers [$inst getName]
          incr length
          set last $inst
          set next [[$inst findITerm Q] getNet]
        } elseif {$lockup} {
          set latch $inst
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    lappend lengths $length
    if {$latch eq "" || $last eq ""} {
      lappend failures "scan chain $chain does not end in a $::env(SCAN_LOCKUP) lockup latch"
      continue
    }
    # the latch reaches scan_out only through an AND with test_mode
    set out [[$latch findITerm Q] getNet]
    set loads [lmap sink [sinks $out] {lindex $sink 0}]
    set gate_inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    set gated [expr {$gate_inst ne "NULL" && [[$gate_inst getMaster] getName] eq $::env(SCAN_OUT_GATE)}]
    if {$gated} {
      set inputs [lmap iterm [$gate_inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
      set gated [expr {[[$block findBTerm test_mode] getNet] in $inputs}]
    }
    check {$gated} "scan chain $chain: the lockup latch does not reach scan_out\[$chain\] through a $::env(SCAN_OUT_GATE) with test_mode"
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver [expr {$scan_out eq "NULL" ? "NULL" : [source_through_buffers [$scan_out getNet]]}]
    check {$gated && $driver eq $gate_inst} \
      "scan chain $chain: the test_mode gate does not drive scan_out\[$chain\]"
    set gate [[$latch findITerm GATE_N] getNet]
    check {$gate ne "NULL" && [root_through_buffers $gate] eq [root_through_buffers [[$last findITerm CLK] getNet]]} \
      "scan chain $chain: the lockup latch is not opened by its last register's clock"
    set reset [[$latch findITerm RESET_B] getNet]
    set tied [expr {$reset ne "NULL" && [lsearch -glob [lmap iterm [$reset getITerms] {[[$iterm getInst] getMaster] getName}] *tiehi*] >= 0}]
    check {$tied} "scan chain $chain: the lockup latch's RESET_B is not tied high"
    check {![string match -nocase "*sync*" [$last getName]]} "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan chains: [llength $lengths], lengths $lengths"
  check {[llength $lengths] == 8 && $chains == 8} "the partition has $chains scan chains, not 8"
  set missing [dict keys [dict filter $registers value 0]]
  set repeated [dict keys [dict filter $registers script {name count} {expr {$count > 1}}]]
  check {[llength $missing] == 0} "[llength $missing] registers in no chain, such as [lrange $missing 0 2]"
  check {[llength $repeated] == 0} "[llength $repeated] registers in more than one chain"
  if {[llength $lengths]} {
    check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "scan chains differ in length: $lengths"
  }

  # scan enable: a tree of buffers, fanout 8 at most, to every scan register
  set reached 0
  set wide {}
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 8} {
      lappend wide [$net getName]
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL" && !$inverted} {
        incr reached
      } elseif {[is_buffer $cell]} {
        lappend nets [list [[$inst getFirstOutput] getNet] $inverted]
      } elseif {[string match "sg13g2_inv_*" $cell]} {
        lappend nets [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
      }
    }
  }
  puts "scan enable: $reached of [dict size $registers] registers through buffers and inverter pairs"
  check {$reached == [dict size $registers]} "scan_en reaches $reached of [dict size $registers] scan registers"
  check {[llength $wide] == 0} "[llength $wide] scan enable nets drive more than 8 loads, such as [lrange $wide 0 2]"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "check_floorplan $stage: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
