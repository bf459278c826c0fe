# The row below the partitions opens for the lane ports' buffers, each placed at
# its port, where detailed placement legalizes it.
set block [ord::get_db_block]
set partition_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $partition_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}

# Each buffer goes on the site nearest its port and is held there. Once the row
# filled with hold padding, detailed placement moved lane buffers into the west
# margin, several hundred microns from their ports.
set row_y [expr {[[$block getCoreArea] yMin]}]
set row_x [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set x [expr {[[$bterm getBBox] xCenter] - [[$inst getMaster] getWidth] / 2}]
    set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
utl::report "lane buffers in the row below the partitions: $moved"

# The scan_out ports' buffers and test_mode gates go back beside their pins, since
# the repairs move them while functional mode holds their nets constant.
set x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2]}]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set y [[$bterm getBBox] yMin]
  foreach driver [[$bterm getNet] getITerms] {
    set buffer [$driver getInst]
    $buffer setLocation $x $y
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation $x $y
      }
    }
  }
}
global_connect
