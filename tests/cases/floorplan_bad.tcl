# A placed partition broken four ways for check_floorplan: the east replay
# macro turned to face the die edge, a lane 2 pin moved to the north edge,
# signals let up to TopMetal1, and chain 0's scan_out gate held open by a tie
# of its own in place of test_mode.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*replay_hi*" [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocationOrient R90
    $inst setLocation [$box xMin] [$box yMin]
  }
}

set bpin [lindex [[$block findBTerm {lane_tx_data[40]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top

set ::env(MAX_ROUTING_LAYER) TopMetal1

set gate [$block findInst scan_out_gate_0]
$gate setDoNotTouch 0
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_scan_out_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set high [odb::dbNet_create $block case_scan_out_high]
[$tie findITerm L_HI] connect $high
[$gate findITerm B] connect $high
