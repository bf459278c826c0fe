# The top's floorplan with one register of u_stage3 taken out, as if synthesis
# had merged it into another stage: the region script must stop.
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
  if {[string match "u_stage3.tx_data*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    break
  }
}
source [file join $::env(PROJECT_ROOT) flow scripts top_regions.tcl]
