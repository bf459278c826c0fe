# Stitch the scan chains by location after global placement. Each chain takes
# a band of registers from west to east, runs south along its western half and
# back north along its eastern half, and ends in a lockup latch at scan_out.
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# registers by place
set scan_masters {}
foreach {plain scan} $::env(SCAN_SWAP) {
  lappend scan_masters $scan
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend registers [list $inst {*}[centre $inst]]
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
  utl::error FLW 827 "[llength $plain_registers] registers have no scan twin: [join [lrange $plain_registers 0 9] {, }]"
}

set registers [lsort -integer -index 1 $registers]
set count [llength $registers]
utl::report "Scan stitch: $count registers in $chains chains"

set test_mode_port [$block findBTerm test_mode]
set test_mode [$test_mode_port getNet]
if {$test_mode eq "NULL"} {
  set test_mode [odb::dbNet_create $block test_mode]
  $test_mode_port connect $test_mode
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $registers [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 2 [lrange $band $half end]]]
  set order [lmap entry $order {lindex $entry 0}]

  # A chain must not end on a synchronizer stage: move the last other register to the end.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match -nocase "*sync*" [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 911 "Scan chain $chain holds only synchronizer stages."
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in, then each register's output into the next one's scan input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # lockup latch, open while the last register's clock is low
  set tail [lindex $order end]
  lassign [centre $tail] x y
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] "scan_lockup_$chain"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
  place_at $latch $x $y
  place_at $tie $x $y
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net

  # The latch reaches scan_out through an AND with test_mode, so that scan_out
  # is constant in functional mode and needs no timing exception there.
  set gate [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_GATE)] "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
  place_at $gate $x $y
  [$latch findITerm Q] connect $gate_net
  [$gate findITerm A] connect $gate_net
  [$gate findITerm B] connect $test_mode

  # a buffer at the port, as at the other outputs
  set port_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_BUFFER)] "scan_out_buffer_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  place_at $port_buffer [$pin_box xMin] [expr {[$pin_box yMin] - 20 * [$block getDbUnitsPerMicron]}]
  [$gate findITerm X] connect $gated_net
  [$port_buffer findITerm A] connect $gated_net

  # scan_out from the buffer, in place of the constant that synthesis left
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [[$driver getFirstOutput] getNet]] == 0 || [[$driver getFirstOutput] getNet] eq "NULL"} {
        odb::dbInst_destroy $driver
      }
    }
  }
  [$port_buffer findITerm X] connect $out_net

  # Keep the gate and the buffer: repair sees scan_out as a constant in the
  # flow's functional constraints and would fold them away.
  $gate setDoNotTouch 1
  $port_buffer setDoNotTouch 1
}

# scan enable tree: clusters of at most eight loads, split in halves by place
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set clusters [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {($clusters + 1) / 2 * $limit}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

set scan_en [$block findBTerm scan_en]
set root [$scan_en getNet]
set loads {}
foreach iterm [$root getITerms] {
  lappend loads [list $iterm {*}[centre [$iterm getInst]]]
  $iterm disconnect
}
foreach {entry x y} [join $registers] {
  lappend loads [list [$entry findITerm SCE] $x $y]
}

set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set level 0
set buffers 0
while {[llength $loads] > 8} {
  set next {}
  set index 0
  foreach cluster [split_loads $loads 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    place_at $buffer $x $y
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
utl::report "Scan enable tree: $buffers buffers in $level levels"
