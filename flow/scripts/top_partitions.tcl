source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "link_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_port0 u_port1 u_port2 u_port3}} {
  utl::error FLW 801 "expected the partitions u_port0 to u_port3, found: $partitions"
}

# one row along the south edge, port 0 westmost, all in the same orientation
set master [[$block findInst u_port0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set plan [top_outline::plan $width $height]
foreach name $partitions origin [dict get $plan origins] {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

puts "partition row: $width x $height um each, channels [dict get $plan channel] um,\
    north strip [dict get $plan strip] um"
