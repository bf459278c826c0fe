set limit $::env(HOLD_AREA_LIMIT_PCT)
set pattern $::env(HOLD_PATTERN)
set level [file rootname [file tail $::env(DATABASE)]]
set failures {}
set report [open $::env(REPORT) w]

proc note {text} {
  puts $::report $text
  puts $text
}

set status [catch {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set design [$block getName]
  set label "hold buffers $design"
  note "design $design, database $::env(DATABASE) ($::env(STAGE))"
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    note "case [file tail $::env(CASE)] applied"
    source $::env(CASE)
  }

  # Cell area counts the standard cells that carry logic or clock: macros,
  # hardened partitions and physical cells (fill, tap, decap, diodes) are left out.
  set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp* *tap*}
  set cell_area 0
  set hold_area 0
  set hold_count 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
      continue
    }
    set master_name [$master getName]
    if {[lsearch -glob $physical $master_name] >= 0 || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr masters $master_name
    }
  }
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  if {$cell_area == 0} {
    error "no standard cell found"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  note [format "cell area %.1f um2, hold buffers %d (instances named %s) %.1f um2" \
    [expr {$cell_area / $units}] $hold_count $pattern [expr {$hold_area / $units}]]
  dict for {master count} $masters {
    note "  $master $count"
  }
  note [format "hold_buffer_area_pct %.2f (limit under %s)" $share $limit]
  if {$share >= $limit} {
    lappend failures [format "hold buffers take %.2f%% of cell area, the limit is under %s%%" $share $limit]
  }
} message]

if {$status} {
  set label "hold buffers $level"
  lappend failures "the session stopped: $message"
}
foreach failure $failures {
  note "FAIL $failure"
}
note [expr {[llength $failures] ? "$label: FAIL" : "$label: PASS"}]
close $report
exit [expr {[llength $failures] > 0}]
