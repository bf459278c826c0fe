# The partition's abstract states no gate area, so the antenna check cannot see the
# nets that cross its edge. Each such net gets a diode: beside the partition pin for its
# inputs, and beside every top cell that one of its outputs drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster sg13g2_antennanp]
set row_height [ord::microns_to_dbu 3.78]

proc top_antenna_diode {net x y} {
  set block [ord::get_db_block]
  set name "top_antenna_[incr ::top_antenna_count]"
  set diode [odb::dbInst_create $block $::top_antenna_master $name]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::top_antenna_count 0
set ::top_antenna_master $diode_master
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]

    # The lane pins face the die edge, where no rows lie: their wires are a few microns long.
    if {[$pin yMax] < [$box yMax]} continue

    if {[$iterm isInputSignal]} {
      top_antenna_diode $net [$pin xCenter] [expr {[$box yMax] + $row_height}]
    } else {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
          set place [$cell getBBox]
          top_antenna_diode $net [$place xMax] [$place yMin]
        }
      }
    }
  }
}
utl::report "antenna diodes at the partition edges: $::top_antenna_count"

global_connect
detailed_placement
check_placement
