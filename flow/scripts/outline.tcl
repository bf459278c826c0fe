# Size the core from the netlist, with every register counted as its scan twin,
# at the set width. The floorplan sizes it once more after its own repairs.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_area {}
foreach {plain scan} $::env(SCAN_SWAP) {
  set plain_master [$db findMaster $plain]
  set scan_master [$db findMaster $scan]
  dict set scan_area $plain [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_area [$master getName]]} {
    set area [expr {$area + [dict get $scan_area [$master getName]]}]
  } else {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set area [expr {$area / $dbu / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# die of the set width, core in whole sites and rows
set die_width $::env(FLOORPLAN_WIDTH)
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set rows [expr {int(ceil($area / $::env(FLOORPLAN_UTILIZATION) / $core_width / $row_height))}]

# The outline is frozen: its rows stay as sized at the freeze, whatever the
# netlist now needs at the set utilization.
if {[info exists ::env(FLOORPLAN_ROWS)] && $::env(FLOORPLAN_ROWS) ne ""} {
  utl::report "Outline: $rows rows at [format %.1f [expr {100 * $::env(FLOORPLAN_UTILIZATION)}]]% utilization, frozen at $::env(FLOORPLAN_ROWS)"
  set rows $::env(FLOORPLAN_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::report "Outline: cells and macros [format %.0f $area] um2 after the scan swap, core [format %.2f $core_width] x [format %.2f $core_height] um in $rows rows ([format %.1f [expr {100 * $area / $core_width / $core_height}]]% utilization), die [format %.2f $die_width] x [format %.2f $die_height] um"
