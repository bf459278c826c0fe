cut_rows -halo_width_x 0.96 -halo_width_y 3.78

# Rows stay in the north strip, in the west margin, where the clock trunk runs, and
# below the partitions, where the lane ports' buffers stand.
set block [ord::get_db_block]
set strip_bottom 0
set partition_bottom [[$block getDieArea] yMax]
set west_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "link_port"} continue
  set box [$inst getBBox]
  set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
  set west_edge [expr {min($west_edge, [$box xMin])}]
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom || [$box xMax] <= $west_edge || [$box yMax] <= $partition_bottom} continue
  odb::dbRow_destroy $row
  incr removed
}
puts "removed $removed rows from the channels and the edges beside the partitions"

# one row across the die below the partitions, a row's height from their edge
set row_height [ord::microns_to_dbu 3.78]
set lane_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $partition_bottom - $row_height} {
    set lane_row [list [$row getSite] [$box yMin] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
lassign $lane_row site row_y orient
set core [$block getCoreArea]
set sites [expr {([$core xMax] - [$core xMin]) / [$site getWidth]}]
odb::dbRow_create $block lane_row $site [$core xMin] $row_y $orient HORIZONTAL $sites [$site getWidth]

# Global placement keeps out of the row below the partitions, which is left to the
# lane ports' buffers, since cells there would pull their wires through the channels.
create_blockage -region [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [expr {$row_y + $row_height}]]]
