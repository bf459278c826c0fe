set block [ord::get_db_block]
set core [$block getCoreArea]
set ::region_counts {}

# band heights above the partitions' north edge
set stage_band 150
set pair_band 200

proc top_region {name box patterns} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 811 "region $name: no instance matches [join $patterns {, }]"
  }
  dict set ::region_counts $name $count
  puts [format "region %-12s %5d instances  (%.2f %.2f) to (%.2f %.2f) um" $name $count {*}$box]
}

# partitions
set ports {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_port$index]
  if {$inst eq "NULL"} {
    utl::error FLW 812 "no partition u_port$index"
  }
  set box [$inst getBBox]
  lappend ports [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set north [lindex $ports 0 3]
set core_top [ord::dbu_to_microns [$core yMax]]
if {$north + $stage_band + $pair_band > $core_top} {
  utl::error FLW 813 "the bands ($stage_band and $pair_band um) do not fit in the north strip"
}

# per-port stage: transmit registers, configuration copies and credit returns,
# over its partition
foreach index {0 1 2 3} {
  lassign [lindex $ports $index] x0 - x1 -
  top_region stage$index [list $x0 $north $x1 [expr {$north + $stage_band}]] [list "u_stage$index.*"]
}

# Synthesis keeps the four stages whole only while it keeps registers equal to
# others, so unequal stages mean that copies were merged.
set stage_counts [lmap index {0 1 2 3} {dict get $::region_counts stage$index}]
if {[llength [lsort -unique $stage_counts]] != 1} {
  utl::error FLW 814 "the port stages differ in size: $stage_counts instances"
}

# pair merges, over the two partitions that each serves, above the stages
set pair_bottom [expr {$north + $stage_band}]
foreach {name outer inner} {west 0 1 east 3 2} {
  set left [expr {min([lindex $ports $outer 0], [lindex $ports $inner 0])}]
  set right [expr {max([lindex $ports $outer 2], [lindex $ports $inner 2])}]
  set middle [expr {($left + $right) / 2}]
  set half [expr {($right - $left) / 4}]
  top_region pair_$name [list [expr {$middle - $half}] $pair_bottom [expr {$middle + $half}] \
    [expr {$pair_bottom + $pair_band}]] [list "u_merge.u_pair_$name.*"]
}

# The register read's hold register, between the middle partitions above the pair
# merges, so that no port's status bus crosses more than half the die to reach it.
# Its read multiplexer follows it. At the west end, beside the AXI4-Lite pins, the
# path from u_port3 took 5.2 ns of the period.
set middle [expr {([lindex $ports 1 2] + [lindex $ports 2 0]) / 2}]
set read_bottom [expr {$pair_bottom + $pair_band}]
top_region read_hold [list [expr {$middle - 100}] $read_bottom [expr {$middle + 100}] \
  [expr {min($read_bottom + 150, $core_top)}]] [list "u_axi_regs.read_hold*"]
