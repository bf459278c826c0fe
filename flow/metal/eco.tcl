# Metal-only change on a routed level: spare cells and tie cells of the base
# layers are connected by the level's patch, and only the nets that it touches
# are routed again. No instance is added, removed, moved or resized.
# It runs in two steps (ECO_STEP), so that the patch is timed between them:
# patch, which connects the cells, routes the touched nets globally and writes
# eco_grt.odb with the touched nets and their estimated parasitics, and route,
# which routes them in detail.
# Environment: ECO_STEP, DATABASE, PATCH, NETS (the patch's signals, resolved),
# OUT_DIR, PLATFORM_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, the level's
# FASTROUTE_TCL.
if {$::env(ECO_STEP) eq "route"} {
  read_db $::env(OUT_DIR)/eco_grt.odb
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1 -verbose 1
  utl::report "antenna violations: [check_antennas]"
  write_db $::env(OUT_DIR)/eco.odb
  write_def $::env(OUT_DIR)/eco.def
  write_verilog $::env(OUT_DIR)/eco.v
  exit
}
if {$::env(ECO_STEP) ne "patch"} {
  utl::error FLW 832 "ECO_STEP is $::env(ECO_STEP), not patch or route"
}

read_db $::env(DATABASE)
source $::env(NETS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# free spare cells by master, with their clusters
set ::eco_free {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend ::eco_free [[$inst getMaster] getName] $inst
  }
}
set ::eco_touched {}
set ::eco_used {}
set ::eco_gates {}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# an instance by its name, or by a pattern whose only wildcard is * that matches
# it alone
proc eco_find {pattern} {
  set block [ord::get_db_block]
  set inst [$block findInst $pattern]
  if {$inst ne "NULL"} {
    return $inst
  }
  set glob [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
  set found [lmap inst [$block getInsts] {
    expr {[string match $glob [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# the point near which the next gates are taken
proc eco_anchor {pattern} {
  set ::eco_point [eco_centre [eco_find $pattern]]
  unset -nocomplain ::eco_cluster
}

# the driver of a signal's net as that point, so that a gate taken next, such as a
# buffer that carries the signal away, lies beside the driver
proc eco_anchor_driver {signal} {
  set point [eco_driver_point [eco_net $signal]]
  if {$point eq ""} {
    error "eco: no driver for $signal"
  }
  set ::eco_point $point
  unset -nocomplain ::eco_cluster
}

# A signal is a gate of the patch, a net, or a signal of NETS, whose candidate
# nets all compute it: the one driven nearest the anchor is taken, a port's own
# net never, since a port drives its buffer alone.
proc eco_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc eco_net {signal} {
  set block [ord::get_db_block]
  if {[string match "*_p_odb__dbNet" $signal]} {
    return $signal
  }
  if {[dict exists $::eco_gates $signal]} {
    return [dict get $::eco_gates $signal]
  }
  if {[info exists ::eco_candidates($signal)]} {
    lassign $::eco_point x y
    set best "NULL"
    set best_distance 0
    foreach name $::eco_candidates($signal) {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [set point [eco_driver_point $net]] eq ""} {
        continue
      }
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set net $best
  } else {
    set net [$block findNet $signal]
  }
  if {$net eq "NULL"} {
    error "eco: no net for $signal"
  }
  return $net
}

proc eco_pin_net {pattern pin} {
  set inst [eco_find $pattern]
  eco_release $inst
  if {[$inst findITerm $pin] eq "NULL"} {
    error "eco: no pin [$inst getName]/$pin"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc eco_release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      $net setDoNotTouch 0
    }
  }
}

# a spare gate of the master, the nearest free one to the anchor, its inputs
# taken off the tie cells and put on the given signals, its output on a new net
proc eco_gate {name master pins} {
  set best ""
  set best_distance 0
  lassign $::eco_point x y
  foreach inst [expr {[dict exists $::eco_free $master] ? [dict get $::eco_free $master] : {}}] {
    lassign [eco_centre $inst] ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master for $name"
  }

  # the cluster of the patch's last gate is taken where it lies within 50 um
  # of the nearest, so that a patch keeps its wires short
  if {[info exists ::eco_cluster]} {
    foreach inst [dict get $::eco_free $master] {
      if {[string match "${::eco_cluster}_*" [$inst getName]]} {
        lassign [eco_centre $inst] ix iy
        set distance [expr {hypot($ix - $x, $iy - $y)}]
        if {$distance < $best_distance + 50 * [[ord::get_db_block] getDbUnitsPerMicron]} {
          set best $inst
          set best_distance $distance
        }
      }
    }
  }
  regexp {^(spare_[0-9]+)_} [$best getName] -> ::eco_cluster
  dict set ::eco_free $master [lsearch -all -inline -not -exact [dict get $::eco_free $master] $best]
  eco_release $best
  set output ""
  foreach iterm [$best getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $iterm
    } elseif {![dict exists $pins [$mterm getName]]} {
      error "eco: $name leaves pin [$mterm getName] of $master tied"
    }
  }
  dict for {pin signal} $pins {
    set iterm [$best findITerm $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco_net $signal]
    $iterm connect $net
    eco_touch $net
  }
  set net [odb::dbNet_create [ord::get_db_block] eco_$name]
  $output connect $net
  eco_touch $net
  dict set ::eco_gates $name $net
  lappend ::eco_used [list $name [$best getName] [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]]
  return $net
}

# a pin taken off its net and put on a signal
proc eco_load {pattern pin signal} {
  set inst [eco_find $pattern]
  if {[$inst findITerm $pin] eq "NULL"} {
    error "eco: no pin [$inst getName]/$pin"
  }
  eco_release $inst
  set iterm [$inst findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $signal]
  $iterm connect $net
  eco_touch $net
}

# every load of a net moved to another net, as a metal revision's tie cells
proc eco_move_loads {from to} {
  set from_net [eco_net $from]
  set to_net [eco_net $to]
  $from_net setDoNotTouch 0
  $to_net setDoNotTouch 0
  set moved 0
  foreach iterm [$from_net getITerms] {
    if {[$iterm isInputSignal]} {
      eco_release [$iterm getInst]
      $iterm disconnect
      $iterm connect $to_net
      incr moved
    }
  }
  if {$moved == 0} {
    error "eco: $from has no load to move"
  }
  eco_touch $from_net
  eco_touch $to_net
}

# edits between the incremental global routes
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(PATCH)
dict for {name net} $::eco_touched {
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# spares and ties that stay unused keep their hold
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && [lsearch -exact -index 1 $::eco_used [$inst getName]] < 0} {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

# the base layers stay: every instance as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
    utl::warn FLW 830 "instance $name changed or is new"
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 831 "the change touched $changed instances of the base layers"
}

foreach gate $::eco_used {
  utl::report [format "gate %-16s spare %-28s %6s um from its anchor" {*}$gate]
}
utl::report "spare gates used: [llength $::eco_used], nets routed again: [dict size $::eco_touched]"

write_db $::env(OUT_DIR)/eco_grt.odb
write_verilog $::env(OUT_DIR)/eco_grt.v

# touched nets and their parasitics from the global routes, for the timing gate
set channel [open $::env(OUT_DIR)/touched.nets w]
puts -nonewline $channel [join [lmap name [lsort [dict keys $::eco_touched]] {string cat $name \n}] ""]
close $channel
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/estimate.spef

# The estimate holds every net of the level, and only the touched ones are kept:
# the timing gate takes the base's extracted parasitics for all others.
set wanted {}
foreach name [dict keys $::eco_touched] {
  dict set wanted [string map {\\ ""} $name] 0
}
set input [open $::env(OUT_DIR)/estimate.spef]
set output [open $::env(OUT_DIR)/touched.spef w]
set names {}
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^\*D_NET\s+\*?(\S+)} $line -> id]} {
    set name [string map {\\ ""} [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
    set keep [dict exists $wanted $name]
    if {$keep} {
      dict set wanted $name 1
    }
  } elseif {[regexp {^\*([0-9]+)\s+(\S+)$} $line -> id name]} {
    dict set names $id $name
  }
  if {$keep} {
    puts $output $line
  }
  if {[string match {\*END*} $line]} {
    set keep 0
  }
}
close $input
close $output
file delete $::env(OUT_DIR)/estimate.spef

# a touched net that drives a load must have its estimate
set missing {}
dict for {name found} $wanted {
  set net [$block findNet $name]
  if {!$found && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 833 "no estimated parasitics for the touched nets [join $missing {, }]"
}
utl::report "touched nets estimated: [llength [lsearch -all [dict values $wanted] 1]] of [dict size $wanted]"
