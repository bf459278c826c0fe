# Spare cell clusters on a regular grid, placed after global placement so that
# legalisation makes room for them. Each cluster holds SPARE_CELLS and its own
# tie cells: every input is tied low, through a low tie cell for at most
# SPARE_TIE_FANOUT pins, and every output stays open. The high tie cell of a
# cluster is open too; a metal change may use it as a constant 1.
# SPARE_GRID holds areas {x0 y0 x1 y1 columns rows ?firm?} in um, one cluster at
# the centre of each grid field, moved clear of macros and hardened blocks. The
# clusters of an area marked firm are held where they stand, so that detailed
# placement moves other cells round them rather than scattering them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set halo [expr {round(10.0 * $dbu)}]
set cluster_rows_limit 2

set low_master [$db findMaster [lindex $::env(SPARE_TIES) 0]]
set high_master [$db findMaster [lindex $::env(SPARE_TIES) 1]]
set fanout $::env(SPARE_TIE_FANOUT)

# keep-outs: macros and blocks with a halo east and west
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# a point in a keep-out moves to its nearer side, east or west, far enough for
# a cluster of the given width
proc clear_point {x y width} {
  foreach box $::spare_keepouts {
    if {[inside $x $y $box]} {
      lassign $box x0 y0 x1 y1
      if {$x - $x0 < $x1 - $x} {
        set x [expr {$x0 - $width / 2}]
      } else {
        set x [expr {$x1 + $width / 2}]
      }
    }
  }
  return $x
}

proc snap {value origin step} {
  expr {$origin + round(double($value - $origin) / $step) * $step}
}

# cells of one cluster
set masters {}
set width 0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  lappend masters $master
  set width [expr {$width + [$master getWidth]}]
}

set pins 0
foreach master $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr pins
    }
  }
}
set low_count [expr {($pins + $fanout - 1) / $fanout}]
set width [expr {$width + $low_count * [$low_master getWidth] + [$high_master getWidth]}]

set clusters 0
set cells 0
set area 0.0
foreach field $::env(SPARE_GRID) {
  lassign $field x0 y0 x1 y1 columns rows hold
  set status [expr {$hold eq "firm" ? "FIRM" : "PLACED"}]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set cluster_rows [expr {min($cluster_rows_limit, max(1, ($y1 - $y0) / $row_height))}]
  set cluster_width [expr {$width / $cluster_rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      set x [clear_point $x $y $cluster_width]
      set left [snap [expr {$x - $cluster_width / 2}] [$core xMin] $site_width]
      set bottom [snap [expr {$y - $cluster_rows * $row_height / 2}] [$core yMin] $row_height]
      set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $cluster_rows * $row_height))}]
      set name [format "spare_%d" $clusters]
      incr clusters

      # cells in rows from the field's corner
      set insts {}
      set cursor $left
      set line 0
      set index 0
      set all_masters $masters
      for {set tie 0} {$tie < $low_count} {incr tie} {
        lappend all_masters $low_master
      }
      lappend all_masters $high_master
      foreach master $all_masters {
        set kind [string map {sg13g2_ ""} [$master getName]]
        set inst [odb::dbInst_create $block $master "${name}_${kind}_$index"]
        incr index
        if {$cursor + [$master getWidth] > $left + $cluster_width + $site_width * 8 && $line + 1 < $cluster_rows} {
          incr line
          set cursor $left
        }
        $inst setLocation $cursor [expr {$bottom + $line * $row_height}]
        $inst setOrient [expr {$line % 2 ? "MX" : "R0"}]
        $inst setPlacementStatus $status
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend insts $inst
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }

      # ties: each low tie cell takes up to the fanout of input pins
      set lows [lrange $insts end-$low_count end-1]
      set taken 0
      set nets {}
      foreach low $lows {
        set net [odb::dbNet_create $block "[$low getName]_net"]
        [$low findITerm L_LO] connect $net
        lappend nets $net
      }
      foreach inst [lrange $insts 0 end-[expr {$low_count + 1}]] {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            $iterm connect [lindex $nets [expr {$taken / $fanout}]]
            incr taken
          }
        }
      }

      # a cluster inside a placement region joins it, since detailed placement
      # keeps other cells out
      foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
          continue
        }
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            foreach inst $insts {
              $group addInst $inst
            }
          }
        }
      }

      # the gates and ties stay as they are; the flip-flops stay free for the
      # tree builder, which stops on a flip-flop it may not touch
      foreach inst $insts {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
          $inst setDoNotTouch 1
        }
      }
      foreach net $nets {
        $net setDoNotTouch 1
      }
    }
  }
}
# Each metal-programmable bit has a low and a high tie cell. The one that the
# logic reads is placed; its open partner, which the flow's netlist reading
# drops since nothing reads it, is made again beside it, so that a metal
# change moves the wire by a few microns.
set prefixes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_tie_(low|high)$} [$inst getName] -> prefix]} {
    dict set prefixes $prefix 1
  }
}
set pairs 0
foreach prefix [dict keys $prefixes] {
  set pair_cells {}
  foreach {kind master pin} [list low $low_master L_LO high $high_master L_HI] {
    set inst [$block findInst "$prefix.u_tie_$kind"]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    dict set pair_cells $kind [list $inst $master $loads]
  }
  set used [expr {[lindex [dict get $pair_cells low] 2] > 0 ? "low" : "high"}]
  set open [expr {$used eq "low" ? "high" : "low"}]
  lassign [dict get $pair_cells $used] used_inst
  lassign [dict get $pair_cells $open] open_inst open_master
  if {$used_inst eq "NULL" || [lindex [dict get $pair_cells $used] 2] == 0} {
    error "metal tie pair $prefix has no cell in use"
  }
  if {$open_inst eq "NULL"} {
    set open_inst [odb::dbInst_create $block $open_master "$prefix.u_tie_$open"]
  }
  lassign [$used_inst getLocation] x y
  $open_inst setLocation [expr {$x + [[$used_inst getMaster] getWidth]}] $y
  $open_inst setPlacementStatus PLACED
  $open_inst setDoNotTouch 1
  incr pairs
}

global_connect
puts "metal tie pairs: $pairs"
puts [format "spare cells: %d clusters of %d cells, %d cells, %.1f um2" \
  $clusters [expr {$cells / max(1, $clusters)}] $cells $area]
