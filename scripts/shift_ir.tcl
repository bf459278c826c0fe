set report_lines {}
proc say {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}
proc finish {verdict} {
  global report_lines
  say "shift-ir $::env(LEVEL): $verdict"
  set file [open $::env(REPORT) w]
  puts $file [join $report_lines \n]
  close $file
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
proc fail {message} {
  say "FAIL $message"
  finish FAIL
}

# inputs
foreach name {LEVEL DATABASE INSTANCE_POWER TECH_LEF SUPPLY_V SHARE_PCT MAX_UNANNOTATED_PCT REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "no $name given" }
}
set reference [expr {[info exists ::env(REFERENCE_JSON)] ? $::env(REFERENCE_JSON) : ""}]
set power_run [expr {$reference eq "" && [info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : ""}]
if {$reference eq "" && $power_run eq ""} { fail "no POWER_REPORT given" }
if {$reference ne "" && (![info exists ::env(TOLERANCE_PCT)] || $::env(TOLERANCE_PCT) eq "")} { fail "no TOLERANCE_PCT given" }
foreach file [list $::env(DATABASE) $::env(INSTANCE_POWER) $::env(TECH_LEF) {*}$power_run {*}$reference] {
  if {![file readable $file] || [file size $file] == 0} { fail "input missing or empty: '$file'" }
}
set supply $::env(SUPPLY_V)
set share_pct $::env(SHARE_PCT)

# The power run must have passed, so that the table carries the record's
# activity on at least its share of pins. A check against sign-off takes the
# power and drop of its report instead.
if {$power_run ne ""} {
  set channel [open $power_run]
  set power_report [read $channel]
  close $channel
  if {![regexp -line {^mode-power \S+ \S+: PASS$} $power_report]} { fail "power run [file tail $power_run] did not pass" }
  if {![regexp -line {^total_mw (\S+)$} $power_report -> report_mw]} { fail "no total_mw in [file tail $power_run]" }
  if {![regexp -line {^annotated (\S+) % of} $power_report -> annotated_pct]} { fail "no annotated share in [file tail $power_run]" }
  say "power run [file tail $power_run]: total $report_mw mW, $annotated_pct % of cell pins annotated"
} else {
  package require json
  set channel [open $reference]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
  foreach figure {power_mw ir_drop_mv} {
    if {![dict exists $figures $figure]} { fail "no figure $figure in $reference" }
  }
  set report_mw [dict get $figures power_mw]
  set reference_mv [dict get $figures ir_drop_mv]
  say [format "reference %s: power %.3f mW, drop %.3f mV" $reference $report_mw $reference_mv]
}

# instance power, total in the sixth column
set channel [open $::env(INSTANCE_POWER)]
set header [gets $channel]
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  fail "[file tail $::env(INSTANCE_POWER)] has no header 'instance ... total_w'"
}
set watts [dict create]
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    close $channel
    fail "unparsed line $line_number in [file tail $::env(INSTANCE_POWER)]: [string range $line 0 80]"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $channel
if {[dict size $watts] == 0} { fail "no instance in [file tail $::env(INSTANCE_POWER)]" }
set table_w 0.0
foreach value [dict values $watts] { set table_w [expr {$table_w + $value}] }
say [format "instance power: %d instances, %.3f mW" [dict size $watts] [expr {$table_w * 1e3}]]
if {abs($table_w * 1e3 - $report_mw) > 0.001 * $report_mw} { fail "instance power sums to [format %.3f [expr {$table_w * 1e3}]] mW, not the run's $report_mw mW" }

# layer resistances of the kit
proc kit_resistances {lef} {
  set channel [open $lef]
  set layer ""
  set ohms [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    }
  }
  close $channel
  return $ohms
}
set ohms [kit_resistances $::env(TECH_LEF)]
if {[dict size $ohms] == 0} { fail "no layer resistance in [file tail $::env(TECH_LEF)]" }

# database
if {[catch { read_db $::env(DATABASE) } message]} { fail "database not read: $message" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $::env(LEVEL)} { fail "database holds [$block getName], not $::env(LEVEL)" }
dict for {name value} $ohms {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} { $layer setResistance $value }
}

# power of each instance
set placed 0.0
set cells 0
set missing {}
foreach instance [$block getInsts] {
  set name [string map {\\ {}} [$instance getName]]
  if {[[$instance getMaster] isFiller]} {
    dict unset watts $name
    continue
  }
  incr cells
  if {[dict exists $watts $name]} {
    set value [dict get $watts $name]
    psm::set_inst_power $instance [sta::cmd_scene] $value
    set placed [expr {$placed + $value}]
    dict unset watts $name
  } else {
    lappend missing $name
  }
}
if {[dict size $watts] > 0} {
  fail "[dict size $watts] instances of the table are not in the database, first [lindex [dict keys $watts] 0]"
}
set unannotated_pct [expr {100.0 * [llength $missing] / $cells}]
say [format "%.3f mW on %d of %d instances, %d without power (%.2f %%, at most %s)" [expr {$placed * 1e3}] \
  [expr {$cells - [llength $missing]}] $cells [llength $missing] $unannotated_pct $::env(MAX_UNANNOTATED_PCT)]
foreach name [lrange $missing 0 9] { say "  without power: $name" }
if {$unannotated_pct > $::env(MAX_UNANNOTATED_PCT)} { fail [format "%.2f %% of instances without power" $unannotated_pct] }

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Sources as sign-off places them: the net's block pins on their highest
# layer. The solver feeds a net at every pin shape, so all pin shapes become
# plain wires first and one new pin holds the top-layer shapes alone.
proc place_sources {net} {
  set shapes {}
  set top_level 0
  set top_layer ""
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top_layer [$layer getName]
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {$shapes eq ""} { fail "net [$net getName] has no block pin" }
  set wire [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $bterm]
  set sources 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
    if {[$layer getRoutingLevel] == $top_level} {
      odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      incr sources
    }
  }
  $pin setPlacementStatus FIRM
  return "$sources shapes on $top_layer"
}

# static drop of each supply
set verdict PASS
set worst_mv 0.0
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {POWER GROUND}} continue
  set name [$net getName]
  say "$name sources: [place_sources $net]"
  set voltages [file rootname $::env(REPORT)].$name.voltage.csv
  file delete $voltages
  if {[catch { analyze_power_grid -net $name -voltage_file $voltages } message]} { fail "$name not solved: $message" }
  if {![file readable $voltages] || [file size $voltages] == 0} { fail "$name: no voltages written" }

  # worst pin: lowest on the supply, highest on ground
  set channel [open $voltages]
  gets $channel
  set worst ""
  set worst_pin ""
  set pins 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      close $channel
      fail "unparsed line in [file tail $voltages]: $line"
    }
    incr pins
    set drop [expr {$kind eq "POWER" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set worst_pin "[lindex $fields 0]/[lindex $fields 1] at [lindex $fields 3], [lindex $fields 4] um"
    }
  }
  close $channel
  if {$pins == 0} { fail "$name: no pin voltage in [file tail $voltages]" }
  set drop_pct [expr {100.0 * $worst / $supply}]
  set worst_mv [expr {max($worst_mv, $worst * 1e3)}]
  say [format "%s worst drop %.3f mV, %.4f %% of %.2f V (share %s %%), over %d pins, at %s" \
    $name [expr {$worst * 1e3}] $drop_pct $supply $share_pct $pins $worst_pin]
  if {$drop_pct > $share_pct} {
    say [format "FAIL %s drop %.4f %% above its share of %s %%" $name $drop_pct $share_pct]
    set verdict FAIL
  }
}

# against sign-off's own drop, the worse of the two nets
if {$reference ne ""} {
  set difference [expr {$worst_mv - $reference_mv}]
  say [format "reference ir_drop_mv %.3f, worst here %.3f, difference %+.3f mV (at most %s %% or 0.005 mV)" \
    $reference_mv $worst_mv $difference $::env(TOLERANCE_PCT)]
  if {abs($difference) > max(0.005, $::env(TOLERANCE_PCT) * $reference_mv / 100.0)} {
    say "FAIL worst drop differs from the reference"
    set verdict FAIL
  }
}
finish $verdict
