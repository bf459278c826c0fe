# the kit's TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from every other
# TopMetal2 line that runs beside it for over 50 um, whatever that one's width
set layer [[ord::get_db_tech] findLayer TopMetal2]
set block [ord::get_db_block]
set ::tm2_shapes {}

proc tm2_add {kind net box} {
  lappend ::tm2_shapes [list $kind $net {*}[lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]]
}

# special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        tm2_add special [$net getName] $sbox
      }
    }
  }
}

# signal wires
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $item begin $wire
  while {[$item next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
      tm2_add signal [$net getName] [$shape getBox]
    }
  }
}

# pins of the block
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        tm2_add pin [$bterm getName] $box
      }
    }
  }
}

set wide {}
for {set index 0} {$index < [llength $::tm2_shapes]} {incr index} {
  lassign [lindex $::tm2_shapes $index] kind net x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) > 5.0} {
    lappend wide $index
  }
}

# Shapes of one net that touch or overlap form one line, so only a gap counts;
# shapes of two nets that touch are a short, which the router's checks report.
set faults 0
foreach first $wide {
  lassign [lindex $::tm2_shapes $first] akind anet ax0 ay0 ax1 ay1
  for {set second 0} {$second < [llength $::tm2_shapes]} {incr second} {
    if {$second == $first || ($second < $first && $second in $wide)} continue
    lassign [lindex $::tm2_shapes $second] bkind bnet bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0)} {
      puts "TM2.bR: $akind $anet {$ax0 $ay0 $ax1 $ay1} and $bkind $bnet {$bx0 $by0 $bx1 $by1} run side by side under 5 um apart"
      incr faults
    }
  }
}
if {![llength $wide]} {
  utl::error FLW 809 "no TopMetal2 line wider than 5 um found"
}
if {$faults} {
  utl::error FLW 803 "$faults pairs of TopMetal2 lines break TM2.bR"
}
puts "TM2.bR: [llength $::tm2_shapes] TopMetal2 shapes, [llength $wide] of them wider than 5 um, none closer than 5 um to another over 50 um"
