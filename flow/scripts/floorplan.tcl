# Size the die again now that the floorplan's tie cells and repairs are in,
# then swap the registers for scan flops.
source [file join [file dirname [info script]] outline.tcl]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source [file join [file dirname [info script]] tracks.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2}]
set halo $::env(MACRO_HALO)
set pin_halo $::env(MACRO_PIN_HALO)

proc find_macro {part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$part*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one macro named like $part, found [llength $found]."
  }
  return [lindex $found 0]
}

# Turn a macro with its pins toward the centre, and keep cells out of a ring
# around it that is wider on its pin side.
proc place_sram {inst x y orientation halo pin_halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set core [[ord::get_db_block] getCoreArea]
  set keep_left [expr {max($left - ($orientation eq "R270" ? $pin_halo : $halo), double([$core xMin]) / $dbu)}]
  set keep_right [expr {min($right + ($orientation eq "R90" ? $pin_halo : $halo), double([$core xMax]) / $dbu)}]
  set keep_bottom [expr {max($bottom - $halo, double([$core yMin]) / $dbu)}]
  set keep_top [expr {min($top + $halo, double([$core yMax]) / $dbu)}]
  create_blockage -region [list $keep_left $keep_bottom $keep_right $keep_top] -inst [$inst getName]
  return [list $left $bottom $right $top]
}

# replay buffer, lanes 0 and 1 west and lanes 2 and 3 east, in the southern half
set replay_lo [find_macro replay_lo]
set replay_hi [find_macro replay_hi]
set ledger [find_macro ledger]
set replay_height [expr {double([[$replay_lo getMaster] getWidth]) / $dbu}]
set replay_width [expr {double([[$replay_lo getMaster] getHeight]) / $dbu}]
if {$core_bottom + $replay_height + $halo > $middle} {
  utl::error FLW 902 "The replay buffer ($replay_height um) does not fit in the southern half of the core."
}
set west [place_sram $replay_lo $core_left $core_bottom R90 $halo $pin_halo]
set east [place_sram $replay_hi [expr {$core_right - $replay_width}] $core_bottom R270 $halo $pin_halo]

# ledger along the west edge, just north of the middle
set ledger_height [expr {double([[$ledger getMaster] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set ledger_bottom [expr {$core_bottom + ceil(($middle + $halo - $core_bottom) / $row_height) * $row_height}]
if {$ledger_bottom + $ledger_height > $core_top} {
  utl::error FLW 903 "The ledger does not fit in the northern half of the core."
}
place_sram $ledger $core_left $ledger_bottom R90 $halo $pin_halo

# lane pins on the south edge, between the replay macros, lanes 0 and 1 west of the centre
set die [$block getDieArea]
set die_middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set west_edge [expr {[lindex $west 2] + $pin_halo}]
set east_edge [expr {[lindex $east 0] - $pin_halo}]
set lane_regions [list \
  $west_edge [expr {($west_edge + $die_middle) / 2}] \
  [expr {($west_edge + $die_middle) / 2}] [expr {$die_middle - 1}] \
  [expr {$die_middle + 1}] [expr {($die_middle + $east_edge) / 2}] \
  [expr {($die_middle + $east_edge) / 2}] $east_edge]
# Each lane's 32 pins are spread evenly over its quarter, receive and transmit bit by
# bit, so that the top's lane row has room for one buffer right below every pin.
for {set lane 0} {$lane < 4} {incr lane} {
  set pins {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend pins "lane_rx_data\[$bit\]" "lane_tx_data\[$bit\]"
  }
  lassign [lrange $lane_regions [expr {2 * $lane}] [expr {2 * $lane + 1}]] from to
  set pitch [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal4 -location [list [expr {$from + ($index + 0.5) * $pitch}] 0] -force_to_die_boundary
    incr index
  }
}
utl::report [format "lane pins %.1f um apart" $pitch]

# clock at the north centre, scan pins spread over the north edge by chain
set die_top [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name clk_core -layer Metal4 -location [list $die_middle $die_top] -force_to_die_boundary
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * ($core_right - $core_left) / $chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer Metal2 -location [list [expr {$x - 2}] $die_top] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer Metal2 -location [list [expr {$x + 2}] $die_top] -force_to_die_boundary
}

# everything else on the north edge
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lane_* $name] && [llength [$bterm getBPins]] == 0} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
