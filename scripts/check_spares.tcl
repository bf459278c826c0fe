# Spare cell clusters of a placed or routed level: counts, area and the
# distance from each standard cell of the reach areas to the nearest cluster.
# Environment: DATABASE, SPARE_CELLS, SPARE_TIES, SPARE_REACH {x0 y0 x1 y1
# limit} areas in um, optionally CASE, a script that alters the design before
# the check, and SPARES_USED_LOG, the log of a metal patch, whose lines
# "gate NAME spare INSTANCE ..." name the spare gates that it used: those must
# have every input and their output on nets of the design, the others stay tied
# and open.
read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

set used {}
if {[info exists ::env(SPARES_USED_LOG)] && $::env(SPARES_USED_LOG) ne ""} {
  if {![file readable $::env(SPARES_USED_LOG)]} {
    puts "FAIL the patch log $::env(SPARES_USED_LOG) is missing"
    puts "check_spares: FAIL"
    exit 1
  }
  set channel [open $::env(SPARES_USED_LOG)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^gate\s+\S+\s+spare\s+(\S+)} $line -> name]} {
      if {[$block findInst $name] eq "NULL"} {
        lappend failures "the patch's spare $name is not in the design"
      }
      dict set used $name 1
    }
  }
  close $channel
  if {![dict size $used]} {
    puts "FAIL the patch log $::env(SPARES_USED_LOG) names no spare gate"
    puts "check_spares: FAIL"
    exit 1
  }
}

# clusters by name, with their centres
array set members {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[$box dx] * [$box dy] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    lappend members($cluster) $inst
    set spare_area [expr {$spare_area + $area}]
  }
}

set mix [lsort [concat $::env(SPARE_CELLS) [lindex $::env(SPARE_TIES) 1]]]
set centres {}
foreach cluster [lsort -dictionary [array names members]] {
  set names {}
  set x 0.0
  set y 0.0
  foreach inst $members($cluster) {
    set name [[$inst getMaster] getName]
    if {$name ne [lindex $::env(SPARE_TIES) 0]} {
      lappend names $name
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # a gate used by a metal patch: every input and its output on a net, none on
    # a spare tie cell
    if {[dict exists $used [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend failures "$cluster: [$inst getName]/[$mterm getName], used by the patch, is open"
        } elseif {[$mterm getIoType] eq "INPUT"} {
          foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match "spare_*" [[$term getInst] getName]] &&
                [[[$term getInst] getMaster] getName] eq [lindex $::env(SPARE_TIES) 0]} {
              lappend failures "$cluster: [$inst getName]/[$mterm getName], used by the patch, is still tied low"
            }
          }
        }
      }
      continue
    }

    # inputs tied, outputs open
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend failures "$cluster: [$inst getName]/[$mterm getName] is open"
        } else {
          set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
          if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne [lindex $::env(SPARE_TIES) 0]} {
            lappend failures "$cluster: [$inst getName]/[$mterm getName] is not tied low"
          }
        }
      } elseif {$net ne "NULL" && ![string match "sg13g2_tie*" $name]} {
        lappend failures "$cluster: [$inst getName]/[$mterm getName] is connected"
      }
    }
  }
  if {[lsort $names] ne $mix} {
    lappend failures "$cluster holds [lsort $names], not the mix"
  }
  set count [llength $members($cluster)]
  lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
}

# reach: every cell of each area to its nearest cluster
set reach_lines {}
foreach area $::env(SPARE_REACH) {
  lassign $area x0 y0 x1 y1 limit
  set worst 0.0
  set worst_cell ""
  set reached 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    incr reached
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  lappend reach_lines [format "spare reach (%.2f %.2f) to (%.2f %.2f) um: %d cells, farthest %.1f um from a cluster (%s), limit %s um" \
    $x0 $y0 $x1 $y1 $reached $worst $worst_cell $limit]
  if {$reached == 0} {
    lappend failures "no cell in the area ($x0 $y0) to ($x1 $y1)"
  }
  if {$worst > $limit} {
    lappend failures [format "%s lies %.1f um from the nearest cluster, over %s um" $worst_cell $worst $limit]
  }
}

set clusters [llength $centres]
if {[dict size $used]} {
  set gates 0
  foreach cluster [array names members] {
    foreach inst $members($cluster) {
      if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        incr gates
      }
    }
  }
  puts [format "spare gates and flip-flops %d, used by the patch %d (%s), left %d" $gates [dict size $used] \
    [join [lsort [dict keys $used]] ", "] [expr {$gates - [dict size $used]}]]
}
puts [format "spare clusters %d, spare cells %d, spare area %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $clusters [llength [concat {*}[lmap cluster [array names members] {set members($cluster)}]]] $spare_area [expr {100.0 * $spare_area / max(1.0, $cell_area - $spare_area)}] \
  [expr {$cell_area - $spare_area}]]
foreach line $reach_lines {
  puts $line
}
if {$clusters == 0} {
  lappend failures "no spare cluster"
}
foreach failure $failures {
  puts "FAIL $failure"
}
puts "check_spares: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
if {[llength $failures]} {
  exit 1
}
