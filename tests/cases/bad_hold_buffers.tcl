# Delay cells named as the hold repair names its buffers (hold and a number),
# a tenth of the level's cell area, so that the share is over the limit.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock]} {
    set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
  }
}
set count [expr {int(0.1 * $area / ([$master getWidth] * [$master getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
