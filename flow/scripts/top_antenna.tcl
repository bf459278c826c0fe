# Diodes on the nets that cross a partition's north edge, placed before global
# routing: beside the partition pin for an input, and beside every top cell that
# an output drives. TOP_ANTENNA_DIODES=pins (the default) gives a net one only
# where the partition's abstract states neither a gate nor a diffusion area for
# the pin, and leaves the rest to the router's antenna repair.
# TOP_ANTENNA_DIODES=blanket gives every such net a diode.
set db [ord::get_db]
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]

set diodes pins
if {[info exists ::env(TOP_ANTENNA_DIODES)] && $::env(TOP_ANTENNA_DIODES) ne ""} {
  set diodes $::env(TOP_ANTENNA_DIODES)
}
if {$diodes ni {blanket pins}} {
  error "TOP_ANTENNA_DIODES is '$diodes', not blanket or pins"
}

proc top_antenna_diode {net x y} {
  set block [ord::get_db_block]
  set name "top_antenna_[incr ::top_antenna_count]"
  set diode [odb::dbInst_create $block $::top_antenna_master $name]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

proc top_antenna_stated {mterm} {
  set model [$mterm getDefaultAntennaModel]
  if {$model ne "NULL" && [llength [$model getGateArea]]} {
    return 1
  }
  expr {[llength [$mterm getDiffArea]] > 0}
}

# The abstract states most gate areas on the layer where the partition's own wire
# reaches the gate (Metal5 on many pins). The router's check then counts the gate
# from that layer only, while sign-off's counts it from the pin, so a long top
# wire below that layer was left unrepaired. In pins mode each such area is
# stated again without a layer, which the router's check counts on every layer.
set restated 0
if {$diodes eq "pins"} {
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} continue
      foreach mterm [$master getMTerms] {
        set model [$mterm getDefaultAntennaModel]
        if {$model eq "NULL"} continue
        set areas [$model getGateArea]
        if {![llength $areas] || [lsearch -index 1 $areas NULL] >= 0} continue
        $model addGateAreaEntry [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 0}]]
        incr restated
      }
    }
  }
}
utl::report "partition gate areas stated again without a layer: $restated"

set ::top_antenna_count 0
set ::top_antenna_master [$db findMaster sg13g2_antennanp]
set stated 0
set silent {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[top_antenna_stated [$iterm getMTerm]]} {
      incr stated
      if {$diodes eq "pins"} continue
    } else {
      lappend silent [$inst getName]/[[$iterm getMTerm] getName]
    }
    set pin [$iterm getBBox]

    # The lane pins face the die edge, where no rows lie: their wires are a few microns long.
    if {[$pin yMax] < [$box yMax]} continue

    if {[$iterm isInputSignal]} {
      top_antenna_diode $net [$pin xCenter] [expr {[$box yMax] + $row_height}]
    } else {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
          set place [$cell getBBox]
          top_antenna_diode $net [$place xMax] [$place yMin]
        }
      }
    }
  }
}
utl::report "partition pins with antenna areas in the abstract: $stated, without: [llength $silent] [lrange $silent 0 7]"
utl::report "antenna diodes at the partition edges ($diodes): $::top_antenna_count"

if {$::top_antenna_count > 0} {
  global_connect
  detailed_placement
  check_placement
}
