# the kit's TM2.bR: TopMetal2 lines wider than 5 um that run side by side for over 50 um
# keep 5 um apart
set layer [[ord::get_db_tech] findLayer TopMetal2]
set wide {}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
      set width [ord::dbu_to_microns [expr {min([$sbox getDX], [$sbox getDY])}]]
      if {$width > 5.0} {
        lappend wide [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$sbox $edge] }]
      }
    }
  }
}

set faults 0
for {set first 0} {$first < [llength $wide]} {incr first} {
  lassign [lindex $wide $first] ax0 ay0 ax1 ay1
  for {set second [expr {$first + 1}]} {$second < [llength $wide]} {incr second} {
    lassign [lindex $wide $second] bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($run_x > 50.0 && $gap_y >= 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x >= 0 && $gap_x < 5.0)} {
      puts "TM2.bR: [lindex $wide $first] and [lindex $wide $second] run side by side under 5 um apart"
      incr faults
    }
  }
}
if {$faults} {
  utl::error FLW 803 "$faults pairs of wide TopMetal2 lines break TM2.bR"
}
puts "TM2.bR: [llength $wide] TopMetal2 lines wider than 5 um, none closer than 5 um over 50 um"
