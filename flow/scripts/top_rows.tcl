cut_rows -halo_width_x 0.96 -halo_width_y 3.78

# rows stay in the north strip and in the west margin, where the clock trunk runs
set block [ord::get_db_block]
set strip_bottom 0
set west_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "link_port"} continue
  set box [$inst getBBox]
  set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  set west_edge [expr {min($west_edge, [$box xMin])}]
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom || [$box xMax] <= $west_edge} continue
  odb::dbRow_destroy $row
  incr removed
}
puts "removed $removed rows from the channels and the edges beside the partitions"
