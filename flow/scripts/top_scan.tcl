# Top scan after global placement: each chain runs from scan_in through ports 0 to 3,
# as the RTL connects them, then through a band of the top's registers and a lockup
# latch, and leaves through an AND with test_mode, so that scan_out is constant in
# functional mode. Only the scan_out ports are rewired.
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc top_scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc top_scan_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc top_scan_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  top_scan_place $inst $x $y
  return $inst
}

# a partition pin of the chains, and its net once the pin is taken off it
proc top_scan_partition_pin {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 821 "no connected pin $inst/$pin for the scan chains"
  }
  return $iterm
}

proc top_scan_partition_net {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  return $net
}

# Registers by place. Repairs since the floorplan may have sized a scan register back
# to a plain one while its scan pins were open: those are swapped again here.
set twins [dict create]
foreach {plain scan} $::env(SCAN_SWAP) {
  dict set twins $plain $scan
}
set registers {}
foreach name [lmap inst [$block getInsts] {$inst getName}] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set master [[$inst getMaster] getName]
  }
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend registers [list $inst {*}[top_scan_centre $inst]]
  }
}
# A flip-flop without a scan twin in SCAN_SWAP would stay off every chain.
set plain_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    lappend plain_registers "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain_registers]} {
  utl::error FLW 826 "[llength $plain_registers] registers have no scan twin: [join [lrange $plain_registers 0 9] {, }]"
}

# Nets of the divided clock: the clock mux's output and every gated net below it.
# Its registers end each band, so that each chain crosses from clk_core to clk_axi once.
set clock_mux [$block findInst u_clock_divider.u_clock_mux.u_cell]
if {$clock_mux eq "NULL"} {
  utl::error FLW 824 "no clock mux in u_clock_divider"
}
set divided_nets [list [[$clock_mux findITerm X] getNet]]
for {set index 0} {$index < [llength $divided_nets]} {incr index} {
  foreach iterm [[lindex $divided_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && $output ni $divided_nets} {
        lappend divided_nets $output
      }
    }
  }
}

set registers [lsort -integer -index 2 $registers]
set count [llength $registers]
if {$count < $chains} {
  utl::error FLW 822 "only $count scan registers for $chains chains"
}
utl::report "Top scan: $count registers in $chains chains"

set test_mode [[$block findBTerm test_mode] getNet]
set divided_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  # a band of the strip, from port 3 in the east to the scan pins in the west
  set band [lrange $registers [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set band [lmap entry [lsort -integer -decreasing -index 1 $band] {lindex $entry 0}]
  set core {}
  set divided {}
  foreach inst $band {
    if {[[$inst findITerm CLK] getNet] in $divided_nets} {
      lappend divided $inst
    } else {
      lappend core $inst
    }
  }
  incr divided_count [llength $divided]
  set order [concat $core $divided]

  # The segment must not end on a synchronizer stage: the last other register goes last.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match -nocase "*sync*" [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 823 "top scan segment $chain holds only synchronizer stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_out of port 3 into the first register, then each register's output into the
  # next one's scan input. The scan_out port's net, with the buffers that synthesis put
  # on it, is kept for the AND below.
  set port3_out [top_scan_partition_pin u_port3 "scan_out\[$chain\]"]
  set out_net [top_scan_partition_net $port3_out]
  set previous [odb::dbNet_create $block "top_scan_port3_$chain"]
  $port3_out connect $previous
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # Lockup latch after the last register, open while its clock is low, beside the
  # scan_out pin: the wire from the register then has the half period that the
  # latch adds, and the latch's own output path to the pin stays short.
  set tail [lindex $order end]
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2]}]
  set latch [top_scan_cell $::env(SCAN_LOCKUP) "top_scan_lockup_$chain" $x [$pin yMin]]
  set tie [top_scan_cell sg13g2_tiehi "top_scan_lockup_tie_$chain" $x [$pin yMin]]
  set tie_net [odb::dbNet_create $block "top_scan_lockup_tie_${chain}_out"]
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set from_latch [odb::dbNet_create $block "top_scan_segment_$chain"]
  [$latch findITerm Q] connect $from_latch

  # scan_out behind an AND with test_mode, both it and the port's buffer beside the
  # pin. The buffers that synthesis put on the way go, since functional mode holds the
  # AND's output constant and repairs leave such a net as it is.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$out_net ne $port_net} {
    set loads [$out_net getITerms]
    set buffer [[lindex $loads 0] getInst]
    set next [[$buffer getFirstOutput] getNet]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[$buffer getMaster] getName]] || $next eq $port_net} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    set out_net $next
  }
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2]}]
  foreach iterm [$out_net getITerms] {
    top_scan_place [$iterm getInst] $x [$pin yMin]
  }
  set gate [top_scan_cell sg13g2_and2_1 "top_scan_out_gate_$chain" $x [$pin yMin]]
  [$gate findITerm A] connect $from_latch
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
}
utl::report "Top scan: $divided_count clk_axi registers at the ends of the bands"

# scan enable tree: clusters of at most eight loads, split in halves by place
proc top_scan_split {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {($half + 1) / 2 * $limit}]
  concat [top_scan_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
      [top_scan_split [lrange $sorted $half end] $limit]
}

set scan_en [$block findBTerm scan_en]
set root [$scan_en getNet]
set loads {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend loads [list $iterm [$box xCenter] [$box yCenter]]
  } else {
    lappend loads [list $iterm {*}[top_scan_centre $inst]]
  }
  $iterm disconnect
}
foreach {inst x y} [join $registers] {
  lappend loads [list [$inst findITerm SCE] $x $y]
}

set level 0
set buffers 0
while {[llength $loads] > 8} {
  set next {}
  set index 0
  foreach cluster [top_scan_split $loads 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    set name "top_scan_en_${level}_$index"
    set buffer [top_scan_cell $::env(SCAN_BUFFER) $name $x $y]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach load $cluster {
      [lindex $load 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $root
}
utl::report "Top scan enable tree: $buffers buffers in $level levels"
global_connect
