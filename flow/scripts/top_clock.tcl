# The trunk and spine are placed here rather than by the tree builder, whose own
# buffering from the south-west corner would spend the insertion budget on wire to
# port 3. The top's registers stay on the centre tap for the tree builder, which must
# then be given that tap's net and clk_axi as its only nets.
set db [ord::get_db]
set block [ord::get_db_block]
set spacing [ord::microns_to_dbu 500]

set clock_port [$block findBTerm clk_core]
set root [$clock_port getNet]
set partition_pins {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins [list $iterm [[$iterm getBBox] xCenter]]
  }
}
set partition_pins [lsort -integer -index 1 $partition_pins]
if {[llength $partition_pins] != 4} {
  utl::error FLW 804 "expected four partition clock pins on clk_core, found [llength $partition_pins]"
}

# One buffer, placed and kept, driving a new net. Nets are named apart from the
# cells, since a netlist reader refuses a net and a cell of one name.
proc top_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

# buffers from one point to another along a straight line, at most 500 um apart
proc top_clock_line {prefix from to input spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set net [top_clock_buffer ${prefix}_$index $x $y $net]
  }
  return $net
}

# geometry: trunk in the middle of the west margin, spine 10 um above the partitions
set strip_bottom 0
set west_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set core [$block getCoreArea]
set trunk_x [expr {([$core xMin] + $west_edge) / 2}]
set spine_y [expr {$strip_bottom + [ord::microns_to_dbu 10]}]
set entry_y [[$clock_port getBBox] yCenter]
set centre_x [expr {([lindex $partition_pins 1 1] + [lindex $partition_pins 2 1]) / 2}]

# trunk and feeder to the centre
set pins [lmap entry $partition_pins {lindex $entry 0}]
foreach iterm $pins {
  $iterm disconnect
}
set trunk [top_clock_buffer clock_entry $trunk_x $entry_y $root]
set trunk_top [top_clock_line clock_trunk [list $trunk_x $entry_y] [list $trunk_x $spine_y] $trunk $spacing]
set centre [top_clock_line clock_feeder [list $trunk_x $spine_y] [list $centre_x $spine_y] $trunk_top $spacing]

# spine: the outer partitions at the ends, the inner ones padded to the same depth
foreach side {west east} outer {0 3} inner {1 2} {
  set outer_x [lindex $partition_pins $outer 1]
  set inner_x [lindex $partition_pins $inner 1]
  set near [top_clock_line clock_spine_$side [list $centre_x $spine_y] [list $inner_x $spine_y] $centre $spacing]
  set far [top_clock_line clock_spine_${side}_outer [list $inner_x $spine_y] [list $outer_x $spine_y] $near $spacing]
  set depth [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_spine_${side}_outer_*]]
  set pad $near
  for {set index 1} {$index <= $depth} {incr index} {
    set pad [top_clock_buffer clock_pad_${side}_$index $inner_x $spine_y $pad]
  }
  set outer_tap [top_clock_buffer clock_tap_$outer $outer_x $spine_y $far]
  set inner_tap [top_clock_buffer clock_tap_$inner $inner_x $spine_y $pad]
  [lindex $pins $outer] connect $outer_tap
  [lindex $pins $inner] connect $inner_tap
}

# the top's registers on the centre tap
set registers [top_clock_buffer clock_tap_top $centre_x $spine_y $centre]
foreach iterm [$root getITerms] {
  if {[$iterm getInst] ne [$block findInst clock_entry]} {
    $iterm disconnect
    $iterm connect $registers
  }
}

# The divider takes a tap of its own from the centre, placed beside it. The tap is
# delayed after the tree until the divider register lies at the early side of the core
# window (top clock repair hook), and clk_axi follows it.
set clock_mux [$block findInst u_clock_divider.u_clock_mux.u_cell]
if {$clock_mux eq "NULL"} {
  utl::error FLW 805 "no clock mux in u_clock_divider"
}
# Timing-driven placement may have buffered the divider register's output. Those
# buffers would sit in clk_axi's path, so they are taken out first.
while 1 {
  set phase {}
  foreach iterm [[[$clock_mux findITerm A0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set phase [$iterm getInst]
    }
  }
  if {$phase eq "" || [$phase findITerm CLK] ne "NULL"} break
  if {![string match sg13g2_buf_* [[$phase getMaster] getName]]} {
    utl::error FLW 816 "the clock mux's input A0 is driven by [$phase getName], neither the divider register nor a buffer"
  }
  set input [[$phase findITerm A] getNet]
  set output [[$phase findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $phase} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  utl::report "buffer [$phase getName] taken out of the divider register's output"
  odb::dbInst_destroy $phase
  odb::dbNet_destroy $output
}
if {$phase eq ""} {
  utl::error FLW 817 "no driver on the clock mux's input A0"
}
lassign [$phase getLocation] divider_x divider_y
set divider [top_clock_buffer clock_tap_divider $divider_x $divider_y $centre]
foreach iterm [list [$phase findITerm CLK] [$clock_mux findITerm A1]] {
  $iterm disconnect
  $iterm connect $divider
}
$clock_mux swapMaster [$db findMaster sg13g2_mux2_2]

# The divider register's data loads sit behind a buffer of their own, so that the net
# from its output to the clock mux carries the clock alone.
set phase_net [[$phase findITerm Q] getNet]
set phase_data [odb::dbNet_create $block divider_phase_data_out]
foreach iterm [$phase_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_mux} {
    $iterm disconnect
    $iterm connect $phase_data
  }
}
set phase_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] divider_phase_data]
[$phase_buffer findITerm A] connect $phase_net
[$phase_buffer findITerm X] connect $phase_data
$phase_buffer setLocation $divider_x $divider_y
$phase_buffer setPlacementStatus PLACED

# clk_axi: clusters of at most eight sinks by place, each behind a buffer, and the
# buffers clustered again up to the clock mux. The tree builder gave this net six
# levels, about 0.7 ns, balanced against the gated nets; built here, it has two.
proc top_clock_split {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {([llength $sorted] + $limit - 1) / $limit}]
  set half [expr {($half + 1) / 2 * $limit}]
  concat [top_clock_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
      [top_clock_split [lrange $sorted $half end] $limit]
}

set axi_root [[$clock_mux findITerm X] getNet]
set loads {}
foreach iterm [$axi_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $iterm disconnect
}
set level 0
set axi_buffers {}
while {[llength $loads] > 8} {
  set next {}
  set index 0
  foreach cluster [top_clock_split $loads 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    set net [top_clock_buffer axi_clock_${level}_$index $x $y $axi_root]
    set buffer [$block findInst axi_clock_${level}_$index]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    foreach load $cluster {
      [lindex $load 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    lappend axi_buffers $buffer
    incr index
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $axi_root
}
foreach buffer $axi_buffers {
  $buffer setDoNotTouch 1
}
utl::report "clk_axi tree: [llength $axi_buffers] buffers in $level levels"

utl::report "clock trunk and spine: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_*]] buffers"

# wide wires for the trunk and the spine
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]] && [$net getName] ni {clock_tap_top_out clock_tap_divider_out}} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The trees behind the clock gates are built first. The tree of the centre tap then
# sees their delay at the gates and ends its other branches as late. clk_axi's own
# nets are traced for gates below them, and left out of the tree builder's list.
set axi_nets [concat [list $axi_root] [lmap buffer $axi_buffers {[$buffer findITerm X] getNet}]]
set tree_nets [concat [list $registers $divider] $axi_nets]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master] || [$inst getName] eq "u_clock_divider.u_clock_mux.u_cell"} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && $output ni $tree_nets} {
        lappend tree_nets $output
      }
    }
  }
}
set gated_nets {}
foreach net [lrange $tree_nets 2 end] {
  if {$net ni $axi_nets} {
    lappend gated_nets $net
  }
}
utl::report "clock trees behind gates: [llength $gated_nets]"
source $::env(TOP_CLOCK_TREE_TCL)
top_clock_trees [lmap net $gated_nets {$net getName}] [$registers getName]
