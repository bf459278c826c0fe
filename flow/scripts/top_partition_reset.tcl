# The partitions' reset pins leave the top's reset tree for a net of their own,
# behind one buffer at its driver, so that the top's side of rst_n is the
# synchronizer, its wire and its buffers rather than a leaf of a tree of 10,000
# registers. The repair after placement buffers that net along its length. The
# port stages' registers stand over their partitions and get a net of their own
# in the same way: as leaves of the main tree their reset wandered through 6 ns
# of buffers across the strip and missed recovery in func150.
set block [ord::get_db_block]

# Synthesis and the placer's repair may already have buffered the reset: each pin
# is traced back through buffers and inverters to the net that the reset's own
# logic drives, counting the inversions.
proc top_reset_root {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 823 "[$net getName] has no driver in the top"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list $net $driver [expr {$inversions % 2}]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# one net for the pins, driven beside the root's driver by a buffer, or by an
# inverter where the pins saw the root inverted
proc top_reset_branch {pins name} {
  set block [ord::get_db_block]
  set roots [lsort -unique [lmap iterm $pins {lreplace [top_reset_root $iterm] 1 1}]]
  if {[llength $roots] != 1} {
    utl::error FLW 822 "the pins of $name trace back to [llength $roots] nets or polarities"
  }
  lassign [top_reset_root [lindex $pins 0]] net driver inversion
  set master [expr {$inversion ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $cell setLocation {*}[[$driver getInst] getLocation]
  $cell setPlacementStatus PLACED
  set branch [odb::dbNet_create $block $name]
  [$cell findITerm A] connect $net
  [$cell findITerm [expr {$inversion ? "Y" : "X"}]] connect $branch
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "$name: [llength $pins] pins moved from [$net getName] to $name, driven by a $master beside [[$driver getInst] getName]"
}

set pins {}
foreach index {0 1 2 3} {
  set iterm [$block findITerm u_port$index/rst_n]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 821 "u_port$index/rst_n is not connected"
  }
  lappend pins $iterm
}
top_reset_branch $pins partition_reset

# the stages' asynchronous resets, apart from those tied off, one net for each
# reset: the configuration copies follow the register file's reset, the transmit
# and credit registers the core's
set groups {}
foreach inst [$block getInsts] {
  if {![string match u_stage* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [top_reset_root $iterm] net driver inversion
    if {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      dict lappend groups "$net $inversion" $iterm
    }
  }
}
if {[dict size $groups] == 0} {
  utl::error FLW 829 "no port stage register found on a reset"
}
set index 0
dict for {root pins} $groups {
  top_reset_branch $pins stage_reset_$index
  incr index
}

# buffers and inverters of the old trees that now drive nothing
set removed 0
set dangling 1
while {$dangling} {
  set dangling 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set out [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set out [[$inst findITerm Y] getNet]
    } else {
      continue
    }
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
puts "reset branches: $removed buffers and inverters of the old trees removed"
