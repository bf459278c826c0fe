# The partitions' reset pins leave the top's reset tree for a net of their own,
# behind one buffer at its driver, so that the top's side of rst_n is the
# synchronizer, its wire and its buffers rather than a leaf of a tree of 10,000
# registers. The repair after placement buffers that net along its length. The
# port stages' registers stand over their partitions and join that net: as leaves
# of the main tree their reset wandered through 6 ns of buffers across the strip
# and missed recovery in func150.
set block [ord::get_db_block]
set pins {}
foreach index {0 1 2 3} {
  set iterm [$block findITerm u_port$index/rst_n]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 821 "u_port$index/rst_n is not connected"
  }
  lappend pins $iterm
}

# The placer's repair may already have buffered the reset: each pin is traced
# back through buffers to the net that the reset's own logic drives.
proc top_reset_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 823 "[$net getName] has no driver in the top"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set roots [lsort -unique [lmap iterm $pins {lindex [top_reset_root $iterm] 0}]]
if {[llength $roots] != 1} {
  utl::error FLW 822 "the partitions' rst_n pins trace back to [llength $roots] nets"
}
lassign [top_reset_root [lindex $pins 0]] net driver

# the stages' asynchronous resets on the same root
set stage_pins 0
foreach inst [$block getInsts] {
  if {![string match u_stage* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[lindex [top_reset_root $iterm] 0] ne $net} {
      utl::error FLW 828 "[$inst getName] resets from another net than the partitions"
    }
    lappend pins $iterm
    incr stage_pins
  }
}
if {$stage_pins == 0} {
  utl::error FLW 829 "no port stage register found on the reset"
}
set location [[$driver getInst] getLocation]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] partition_reset_buffer]
$buffer setLocation {*}$location
$buffer setPlacementStatus PLACED
set branch [odb::dbNet_create $block partition_reset]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $branch
foreach iterm $pins {
  $iterm disconnect
  $iterm connect $branch
}
# buffers of the old tree that now drive nothing
set removed 0
set dangling 1
while {$dangling} {
  set dangling 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      incr removed
      set dangling 1
    }
  }
}

puts "partition reset: $removed buffers of the old tree removed"
puts "partition reset: [expr {[llength $pins] - $stage_pins}] rst_n pins and $stage_pins stage register resets moved from [$net getName] to [$branch getName], driven by [$driver getName]"
