# supplies, with the srams' array and periphery pins on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails joined by via stacks to TopMetal1 straps, which are
# the supply pins. Metal5 carries straps over the SRAMs only: a core strap on
# Metal5 runs along the rails and cuts their stacks off (PDN-0178).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids. The rotated macros' Metal4 supply pins run east and west, so each
# gets a Metal5 stripe laid along it, found from the pin shapes of its master,
# and the TopMetal1 straps cross the stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set done {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {![$master isBlock] || "[$master getName] $orient" in $done} {
    continue
  }
  lappend done "[$master getName] $orient"

  # strips as distances from the placed macro's south edge; R270 turns the order round
  set macro_width [$master getWidth]
  set strips {}
  foreach pin {VDD! VSS!} {
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        if {$orient eq "R90"} {
          lappend strips [list $pin [$box xMin] [$box xMax]]
        } else {
          lappend strips [list $pin [expr {$macro_width - [$box xMax]}] [expr {$macro_width - [$box xMin]}]]
        }
      }
    }
  }
  set strips [lsort -integer -index 1 -unique $strips]
  lassign [lindex $strips 0] first_pin first_start first_end
  set same [lsearch -all -inline -index 0 $strips $first_pin]
  set other [lsearch -inline -not -index 0 $strips $first_pin]
  set pitch [expr {double([lindex $same 1 1] - $first_start) / $dbu}]
  set width [expr {double($first_end - $first_start) / $dbu - 1.0}]
  set spacing [expr {double([lindex $other 1] - $first_start) / $dbu - $width}]
  set offset [expr {double($first_start) / $dbu + 0.5}]
  set first [expr {$first_pin eq "VSS!" ? "GROUND" : "POWER"}]

  set name "sram_[string range [$master getName] 11 12]_$orient"
  define_pdn_grid -name $name -macro -cells [$master getName] -orient $orient -grid_over_boundary \
    -voltage_domains CORE -starts_with $first
  add_pdn_stripe -grid $name -layer Metal5 -width $width -pitch $pitch -spacing $spacing -offset $offset
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
