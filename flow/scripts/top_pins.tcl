set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set pitch 0.96

proc top_port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

proc top_place_row {names layer edge start pitch} {
  set position $start
  foreach name $names {
    if {$edge eq "north" || $edge eq "south"} {
      set y [expr {$edge eq "north" ? [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]] : 0}]
      place_pin -pin_name $name -layer $layer -location [list $position $y] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# lanes: each port right below the partition pin on the south edge that it is wired to
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "link_port"} continue
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMin] > $south} continue
    foreach bterm [$net getBTerms] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer Metal4 -location [list $x 0] -force_to_die_boundary
      lappend lanes [$bterm getName]
    }
  }
}

# fabric at the centre of the north edge
set fabric [concat \
    [top_port_names {fab_in_req_*}] [top_port_names {fab_in_rsp_*}] \
    [top_port_names {fab_out_req_*}] [top_port_names {fab_out_rsp_*}]]
top_place_row $fabric Metal4 north [expr {($die_x - [llength $fabric] * $pitch) / 2}] $pitch

# axi4-lite at the west end of the north edge, the forwarded clock first
set axi [concat axi_aclk [top_port_names {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]]
top_place_row $axi Metal4 north 20.0 $pitch

# clock at the southern end of the west edge
place_pin -pin_name clk_core -layer Metal3 -location {0 20.0} -force_to_die_boundary

# resets, test and scan on the west edge, beside the north strip
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "link_port"} {
    set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set control [concat rst_core_n rst_axi_n test_mode scan_en [top_port_names {scan_in*}] \
    [top_port_names {scan_out*}]]
top_place_row $control Metal3 west [expr {$strip_bottom + 40.0}] 4.2

# every port has its side
set placed [concat $lanes $fabric $axi clk_core $control]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    utl::error FLW 802 "port [$bterm getName] has no side in the pin plan"
  }
}

set counts {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    dict incr counts south
  } elseif {[$box yMax] == [$die yMax]} {
    dict incr counts north
  } elseif {[$box xMin] == [$die xMin]} {
    dict incr counts west
  } else {
    dict incr counts east
  }
}
puts "pins per edge: $counts"

# placement regions of the per-port and per-pair logic
source [file join [file dirname [info script]] top_regions.tcl]
