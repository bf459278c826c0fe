set folder $::env(SIGNOFF_OUT)
set partition_file [expr {[info exists ::env(PARTITION_BREAKDOWN)] ? $::env(PARTITION_BREAKDOWN) : ""}]
set report [open $::env(REPORT) w]
set table_file [open $::env(TABLE) w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc clean {name} {
  string map {\\ {} / .} $name
}

# An ungated register whose output changes at fewer than this share of its
# clock's rising edges is counted as clocked while it holds.
set hold_share 0.05

set register_cells {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_dllr_* sg13g2_dllrq_* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllq_*}
set latch_cells {sg13g2_dllr_* sg13g2_dllrq_* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllq_*}
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_* sg13g2_dlygate4sd*}
set physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp *tap*}
set logic_cells {sg13g2_a21o_* sg13g2_a21oi_* sg13g2_a221oi_* sg13g2_a22oi_* sg13g2_and2_* sg13g2_and3_* sg13g2_and4_*
  sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_mux2_* sg13g2_mux4_*
  sg13g2_nand2_* sg13g2_nand2b_* sg13g2_nand3_* sg13g2_nand3b_* sg13g2_nand4_* sg13g2_nor2_* sg13g2_nor2b_*
  sg13g2_nor3_* sg13g2_nor4_* sg13g2_o21ai_* sg13g2_or2_* sg13g2_or3_* sg13g2_or4_* sg13g2_xnor2_* sg13g2_xor2_*
  sg13g2_tiehi sg13g2_tielo sg13g2_sighold}
set classes {load hold gated tree gates logic sram spare physical partition}
set headings {load hold gated "clock tree" "clock gates" combinational SRAM spare "fill tap antenna" partitions}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set status [catch {
  foreach file {power/instances.tsv activity/activity.tcl layout/final.odb power/mode.sdc report.json} {
    if {![file readable [file join $folder $file]]} {
      error "missing input $file in $folder"
    }
  }
  note "sign-off output $folder"

  # switching activity
  set activity [dict create]
  set stream [open [file join $folder activity/activity.tcl]]
  set number 0
  # The file ends with the loop that applies these values to the design's
  # pins, which is not read here.
  while {[gets $stream line] >= 0} {
    incr number
    if {[string match "foreach {objects setter} *" $line]} {
      break
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
        || ![string is double -strict $rate] || ![string is double -strict $duty]} {
      error "activity/activity.tcl line $number is not parsed: $line"
    }
    dict set activity [subst -nocommands -novariables $name] $rate
  }
  close $stream
  note "activity: [dict size $activity] pins and ports"

  # layout
  read_db [file join $folder layout/final.odb]
  set block [ord::get_db_block]
  set design [$block getName]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [clean [$inst getName]] $inst
  }
  note "layout: $design, [dict size $instances] instances"
  puts $table_file "design\t$design"

  # Clock roots are the sources of the sign-off's clocks: ports, and the pin
  # that a divided clock is defined at.
  set roots {}
  set stream [open [file join $folder power/mode.sdc]]
  while {[gets $stream line] >= 0} {
    if {![regexp {^create_(generated_)?clock } $line]} {
      continue
    }
    if {[regexp {\[get_ports \{?([^\]\}]+)\}?\]$} $line -> port]} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "clock port $port of power/mode.sdc is not in the layout"
      }
      if {[$bterm getIoType] eq "INPUT"} {
        lappend roots [$bterm getNet] $port
      }
    } elseif {[regexp {\[get_pins \{?([^\]\}]+)/([^/\]\}]+)\}?\]$} $line -> owner pin]} {
      if {![dict exists $instances [clean $owner]]} {
        error "clock pin $owner/$pin of power/mode.sdc is not in the layout"
      }
      set iterm [[dict get $instances [clean $owner]] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock pin $owner/$pin of power/mode.sdc has no net"
      }
      lappend roots [$iterm getNet] "$owner/$pin"
    } else {
      error "clock line of power/mode.sdc is not parsed: $line"
    }
  }
  close $stream
  if {$roots eq {}} {
    error "no clock source found in power/mode.sdc"
  }
  note "clock roots: [join [dict values $roots] {, }]"

  # Trace each clock net forward through buffers, inverters, clock muxes and
  # gates. A register behind a gate on this trace is gated.
  set queue {}
  foreach {net name} $roots {
    lappend queue $net 0
  }
  set seen [dict create]
  set tree [dict create]
  set clock_pin [dict create]
  set data_loads 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net gated]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name [clean [$inst getName]]
      set next ""
      if {[matches $::gate_cells $master] && $pin eq "CLK"} {
        set next [$inst findITerm GCLK]
        set next_gated 1
      } elseif {[matches $::register_cells $master] && $pin in {CLK GATE GATE_N}} {
        dict set clock_pin $name [list $pin $gated]
      } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
        set next [$inst findITerm X]
        set next_gated $gated
      } elseif {[matches {sg13g2_buf_* sg13g2_dlygate4sd*} $master]} {
        set next [$inst findITerm X]
        set next_gated $gated
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [$inst findITerm Y]
        set next_gated $gated
      } elseif {[matches {RM_IHPSG13_*} $master] || [[$inst getMaster] isBlock]} {
        continue
      } else {
        incr data_loads
        continue
      }
      if {$next ne ""} {
        if {![matches $::gate_cells $master]} {
          dict set tree $name 1
        }
        if {[$next getNet] ne "NULL"} {
          lappend queue [$next getNet] $next_gated
        }
      }
    }
  }
  note "clock trace: [dict size $seen] nets, [dict size $tree] cells drive clock nets, [dict size $clock_pin] register clock pins, $data_loads clock loads on other pins"

  # per-instance power
  set power [dict create]
  set flops [dict create]
  set units [dict create]
  set listed [dict create]
  set partitions [dict create]
  set total_w 0.0
  set clamped 0
  set edges_sum 0.0
  set hold_edges_sum 0.0
  set stream [open [file join $folder power/instances.tsv]]
  gets $stream header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power/instances.tsv has no header line"
  }
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "power/instances.tsv line $number is not parsed: $line"
    }
    lassign $fields name master internal switching leakage watts
    foreach value [lrange $fields 2 5] {
      if {![string is double -strict $value]} {
        error "power/instances.tsv line $number is not parsed: $line"
      }
    }
    set name [clean $name]
    if {![dict exists $instances $name]} {
      error "instance $name of power/instances.tsv is not in the layout"
    }
    dict set listed $name 1
    set inst [dict get $instances $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "instance $name is a $master in power/instances.tsv and a [[$inst getMaster] getName] in the layout"
    }

    # Cells without a hierarchical name (tree buffers, repair buffers, scan
    # lockup latches, fill) are kept together as unnamed logic. A hardened
    # partition is a unit of its own.
    set unit "(unnamed logic)"
    if {[regexp {^([^./]+)[./]} $name -> first]} {
      set unit $first
    } elseif {[[$inst getMaster] isBlock] && ![matches {RM_IHPSG13_*} $master]} {
      set unit $name
    }
    if {[dict exists $tree $name]} {
      if {![matches $::tree_cells $master]} {
        error "instance $name ($master) drives a clock net and is not a buffer, inverter or clock mux"
      }
      set class tree
    } elseif {[matches $::gate_cells $master]} {
      set class gates
    } elseif {[string match "spare_*" $name]} {
      set class spare
    } elseif {[matches $::register_cells $master]} {
      if {![dict exists $clock_pin $name]} {
        error "register $name ($master) is not reached from a clock root"
      }
      lassign [dict get $clock_pin $name] pin gated
      foreach key [list $name.$pin $name.Q] {
        if {![dict exists $activity $key]} {
          error "register $name has no activity on $key"
        }
      }
      set edges [expr {[dict get $activity $name.$pin] / 2.0}]
      set changes [dict get $activity $name.Q]
      if {$gated} {
        set class gated
      } elseif {$changes < $hold_share * $edges || $edges == 0} {
        set class hold
      } else {
        set class load
      }
      set held [expr {$edges - $changes}]
      if {$held < 0} {
        set held 0.0
        incr clamped
      }
      set edges_sum [expr {$edges_sum + $edges}]
      set hold_edges_sum [expr {$hold_edges_sum + $held}]
      dict incr flops "$unit $class"
      dict incr flops "all $class"
      if {[matches $::latch_cells $master]} {
        dict incr flops "all latch"
      }
    } elseif {[matches {RM_IHPSG13_*} $master]} {
      set class sram
    } elseif {[matches $::physical_cells $master]} {
      set class physical
    } elseif {[[$inst getMaster] isBlock]} {
      set class partition
      dict set partitions $name $master
    } elseif {[matches $::logic_cells $master]} {
      set class logic
    } else {
      error "instance $name has cell $master, which no class takes"
    }
    dict set units $unit 1
    set total_w [expr {$total_w + $watts}]
    if {$class ne "partition"} {
      dict set power "$unit $class" [expr {[value_or $power "$unit $class" 0.0] + $watts}]
    }
  }
  close $stream
  dict for {name inst} $instances {
    if {![dict exists $listed $name]} {
      error "instance $name of the layout has no line in power/instances.tsv"
    }
  }

  # A hardened partition counts 0 in this level's table, as its power comes
  # from the partition's own run. Its row takes that run's total when given.
  set partition_total ""
  if {[dict size $partitions] > 0 && $partition_file ne ""} {
    set stream [open $partition_file]
    set partition_design ""
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "design"} {
        set partition_design [lindex $fields 1]
      } elseif {[lrange $fields 0 1] eq {total all}} {
        set partition_total [lindex $fields 2]
      }
    }
    close $stream
    dict for {name master} $partitions {
      if {$master ne $partition_design} {
        error "partition $name is a $master, and the breakdown $partition_file is of $partition_design"
      }
    }
    if {![string is double -strict $partition_total]} {
      error "no total in the partition's breakdown $partition_file"
    }
    note "partitions: each counted with the $partition_total mW of the breakdown $partition_file"
    dict for {name master} $partitions {
      dict set power "$name partition" [expr {$partition_total / 1000.0}]
    }
  }

  # unit by class
  set row_format "%-18s[string repeat { %10s} [expr {[llength $classes] + 1}]]"
  note ""
  note "power by unit and class, mW"
  note [format $row_format unit {*}$headings total]
  set column_sums [dict create]
  foreach unit [lsort [dict keys $units]] {
    set values {}
    set row_sum 0.0
    foreach class $classes {
      if {[dict exists $power "$unit $class"]} {
        set milliwatts [expr {1000.0 * [dict get $power "$unit $class"]}]
        lappend values [format %.3f $milliwatts]
        set row_sum [expr {$row_sum + $milliwatts}]
        dict set column_sums $class [expr {[value_or $column_sums $class 0.0] + $milliwatts}]
        puts $table_file "$unit\t$class\t$milliwatts\t[value_or $flops "$unit $class" 0]"
      } elseif {$class eq "partition" && [dict exists $partitions $unit]} {
        lappend values "counted by the partition's run"
      } else {
        lappend values -
      }
    }
    set row_total -
    if {[lsearch -regexp $values {^[0-9]}] >= 0} {
      set row_total [format %.3f $row_sum]
    }
    note [format $row_format $unit {*}$values $row_total]
  }
  set values {}
  set sum_mw 0.0
  foreach class $classes {
    set milliwatts [value_or $column_sums $class 0.0]
    lappend values [format %.3f $milliwatts]
    set sum_mw [expr {$sum_mw + $milliwatts}]
    puts $table_file "total\t$class\t$milliwatts\t[value_or $flops "all $class" 0]"
  }
  note [format $row_format total {*}$values [format %.3f $sum_mw]]
  puts $table_file "total\tall\t$sum_mw\t[expr {[value_or $flops {all load} 0] + [value_or $flops {all hold} 0] + [value_or $flops {all gated} 0]}]"

  # register counts
  note ""
  note "registers by unit and class"
  set count_format "%-18s %10s %10s %10s %10s"
  note [format $count_format unit load hold gated total]
  foreach unit [concat [lsort [dict keys $units]] all] {
    set counts {}
    foreach class {load hold gated} {
      lappend counts [value_or $flops "$unit $class" 0]
    }
    if {[tcl::mathop::+ {*}$counts] > 0} {
      note [format $count_format [expr {$unit eq "all" ? "total" : $unit}] {*}$counts [tcl::mathop::+ {*}$counts]]
    }
  }
  set registers [expr {[value_or $flops {all load} 0] + [value_or $flops {all hold} 0] + [value_or $flops {all gated} 0]}]
  if {$registers == 0 || $edges_sum == 0} {
    error "no clocked register found"
  }
  note "registers include [value_or $flops {all latch} 0] latches"

  # clock gating coverage
  note ""
  note [format "registers behind a clock gate: %d of %d (%.1f%%)" [value_or $flops {all gated} 0] $registers \
    [expr {100.0 * [value_or $flops {all gated} 0] / $registers}]]
  note [format "register clock edges at which the register holds: %.1f%% (%.4g of %.4g rising edges per second)" \
    [expr {100.0 * $hold_edges_sum / $edges_sum}] $hold_edges_sum $edges_sum]
  if {$clamped > 0} {
    note "$clamped registers change their output more often than they are clocked (reset), and count 0 held edges"
  }

  # totals beside the sign-off's figure
  set stream [open [file join $folder report.json]]
  set text [read $stream]
  close $stream
  set figures [dict create]
  foreach key {power_mw macro_power_mw} {
    if {![regexp "\"$key\": *(\[-+0-9.eE\]+)" $text -> value] || ![string is double -strict $value]} {
      error "report.json has no figure $key"
    }
    dict set figures $key $value
  }
  note ""
  note [format "sum of power/instances.tsv: %.3f mW" [expr {1000.0 * $total_w}]]
  if {[dict size $partitions] > 0} {
    note [format "sign-off power_mw %.3f, less macro_power_mw %.3f (%d partitions, each by its own run): %.3f mW" \
      [dict get $figures power_mw] [dict get $figures macro_power_mw] [dict size $partitions] \
      [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw]}]]
    if {$partition_total ne ""} {
      note [format "this level with its partitions: %.3f mW" $sum_mw]
    }
  } else {
    note [format "sign-off power_mw %.3f (macro_power_mw %.3f, this level's SRAMs)" [dict get $figures power_mw] [dict get $figures macro_power_mw]]
  }
} message]

if {$status} {
  note "FAIL $message"
  note "power-breakdown: FAIL"
  close $report
  close $table_file
  exit 1
}
note "power-breakdown: done"
close $report
close $table_file
