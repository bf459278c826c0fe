# Metal1 straps beside the lane buffer row
# The partitions obstruct every layer up to TopMetal1 from 3.78 um above the row, so
# the row's Metal1 rails meet the grid only in the channels and margins, about 920 um
# apart. Straps on the layer of the rails themselves widen them where nothing else
# stands: the VDD rail up to 0.34 um short of each partition, in the empty row below
# it, and the VSS rail down over the strip between core and die edge. Metal1 carries
# no signal routes here. Straps over the row on routing layers were tried: Metal5 in
# the core grid left channels that the grid generator could not repair (PDN-0179),
# and Metal5 straps drawn here took the strip's horizontal tracks, which the lane
# wires need (global route overflow near u_port0).
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]

set row NULL
foreach candidate [$block getRows] {
  if {[$candidate getName] eq "lane_row"} {
    set row $candidate
  }
}
if {$row eq "NULL"} {
  utl::error FLW 804 "no lane_row to strap"
}
set row_box [$row getBBox]

proc um {value} { ord::microns_to_dbu $value }

# VDD: from the upper rail to 0.34 um below each partition
set vdd [odb::dbSWire_create [$block findNet VDD] ROUTED]
set straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "link_port"} continue
  set box [$inst getBBox]
  odb::dbSBox_create $vdd $metal1 [$box xMin] [$row_box yMax] [$box xMax] [expr {[$box yMin] - [um 0.34]}] STRIPE
  incr straps
}

# VSS: from the lower rail down to 1 um above the die edge, the row's whole length
set vss [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $vss $metal1 [$row_box xMin] [um 1.0] [$row_box xMax] [$row_box yMin] STRIPE
puts "lane row straps: $straps on VDD below the partitions, 1 on VSS along the row"

source [file join [file dirname [info script]] top_pdn_check.tcl]
