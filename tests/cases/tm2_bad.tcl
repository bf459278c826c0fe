# a 4 um TopMetal2 line on the ground net, 3 um beside the first 10 um supply
# strap over 60 um: only the strap is wider than 5 um
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set ten [ord::microns_to_dbu 10]
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && min([$sbox getDX], [$sbox getDY]) == $ten} {
      set strap $sbox
      break
    }
  }
  if {$strap ne ""} break
}
if {$strap eq ""} {
  error "no 10 um TopMetal2 strap on VDD"
}
set line [odb::dbSWire_create [$block findNet VSS] ROUTED]
set gap [ord::microns_to_dbu 3]
set width [ord::microns_to_dbu 4]
set length [ord::microns_to_dbu 60]
if {[$strap getDX] == $ten} {
  set x [expr {[$strap xMax] + $gap}]
  set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
  odb::dbSBox_create $line $layer $x $y [expr {$x + $width}] [expr {$y + $length}] STRIPE
} else {
  set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
  set y [expr {[$strap yMax] + $gap}]
  odb::dbSBox_create $line $layer $x $y [expr {$x + $length}] [expr {$y + $width}] STRIPE
}
puts "4 um line 3 um beside the strap at [ord::dbu_to_microns [$strap xMin]] [ord::dbu_to_microns [$strap yMin]] um"
