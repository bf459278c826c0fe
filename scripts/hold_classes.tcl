foreach lib $::env(LIBS) {
  read_liberty $lib
}
# a DEF, as sign-off keeps its copy of a layout, with the LEFs that it needs
if {[file extension $::env(DATABASE)] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set design [$block getName]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold\[0-9\]*"}]
set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc master_of {pin} {
  [sta::sta_to_db_inst [$pin instance]] getMaster
}

set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : "link_port"}]

# port, partition, macro or cell
proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [master_of $pin]
  if {[$master getName] in $::partitions} {
    return partition
  }
  expr {[$master isBlock] ? "macro" : "cell"}
}

proc pin_name {pin} {
  lindex [split [get_full_name $pin] /] end
}

# a pin of a hardened block, a macro or the die, with its own name
proc boundary_pin {pin} {
  switch [kind_of $pin] {
    port { get_full_name $pin }
    partition { pin_name $pin }
    default { return "" }
  }
}

proc clocks_of {pins} {
  set clocks {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_full_name $clock] 1
    }
  }
  dict keys $clocks
}

# the clock pins of the instance that holds an endpoint
proc endpoint_clocks {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  clocks_of [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
}

# Class of one hold buffer, from the endpoints it serves and the startpoints behind it,
# the first that matches in this order: scan, lane, crossing, bus, fabric, replay read, SRAM, other.
proc classify {inst} {
  set name [$inst getName]
  set output [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set ends [get_fanout -from $output -endpoints_only -trace_arcs all]
  set behind [get_fanin -to $input -trace_arcs all]

  set end_names {}
  set end_boundary {}
  set end_clocks {}
  set scan 0
  set sram {}
  foreach pin $ends {
    set port [pin_name $pin]
    set kind [kind_of $pin]
    if {[set edge [boundary_pin $pin]] ne ""} {
      lappend end_boundary $edge
    }

    # endpoints grouped by register or pin name without the bit
    set group [get_full_name $pin]
    if {$kind eq "cell"} {
      regsub {/[^/]*$} $group "" group
      regsub {\$_\w+$} $group "" group
    }
    regsub -all {\\?\[[0-9]+\\?\]} $group {[*]} group
    lappend end_names $group
    if {$port in {SCD SCE} || [string match *scan_* $edge] || ($kind eq "cell" && [string match sg13g2_dll* [[master_of $pin] getName]])} {
      set scan 1
    }
    if {$kind eq "macro"} {
      lappend sram [get_full_name $pin]
    }
    lappend end_clocks {*}[endpoint_clocks $pin]
  }

  set start_boundary {}
  set start_clocks {}
  foreach pin $behind {
    if {[$pin is_top_level_port]} {
      if {[sta::pin_direction $pin] eq "input"} {
        lappend start_boundary [get_full_name $pin]
      }
      continue
    }
    set kind [kind_of $pin]
    if {[sta::pin_direction $pin] eq "output" && $kind eq "partition"} {
      lappend start_boundary [pin_name $pin]
    }
    if {[sta::pin_direction $pin] eq "output" && $kind eq "macro"} {
      lappend sram [get_full_name $pin]
    }
    if {[get_property $pin is_register_clock]} {
      lappend start_clocks {*}[clocks_of [list $pin]]
    }
  }
  set start_clocks [lsort -unique $start_clocks]
  set end_clocks [lsort -unique $end_clocks]
  set edges [concat $start_boundary $end_boundary]

  if {$scan || [lsearch -glob $start_boundary *scan_* ] >= 0} {
    set class scan
  } elseif {[lsearch -glob $edges *lane_* ] >= 0} {
    set class lane
  } elseif {("clk_axi" in $start_clocks && "clk_core" in $end_clocks) || ("clk_core" in $start_clocks && "clk_axi" in $end_clocks)} {
    set class crossing
  } elseif {[lsearch -regexp $edges {^(rx|tx)_}] >= 0} {
    set class bus
  } elseif {[lsearch -glob $edges fab_*] >= 0} {
    set class fabric
  } elseif {[lsearch -regexp $sram {u_replay_(lo|hi)[^/]*/B_}] >= 0} {
    set class replay
  } elseif {[llength $sram]} {
    set class sram
  } else {
    set class other
  }
  list $class [lindex [lsort $end_names] 0]
}

set labels {
  lane "lane ports"
  bus "partition-to-top buses"
  replay "replay read path"
  crossing "clk_core to clk_axi crossings"
  fabric "fabric ports"
  scan "scan shift paths"
  sram "other SRAM pins"
  other "other"
}

# cell area as the hold buffer check counts it: no macro, partition or physical cell
set physical {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp* *tap*}
set cell_area 0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master getType] eq "BLOCK"} continue
  if {[lsearch -glob $physical [$master getName]] >= 0 || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
  set size [expr {[$master getWidth] * [$master getHeight] / $units}]
  set cell_area [expr {$cell_area + $size}]
  if {[string match $pattern [$inst getName]]} {
    lappend buffers [list $inst $size]
  }
}
if {$cell_area == 0} {
  error "no standard cell in $::env(DATABASE)"
}
if {![llength $buffers]} {
  error "no instance named $pattern in $::env(DATABASE)"
}

dict for {class label} $labels {
  dict set count $class 0
  dict set area $class 0.0
}
# Classes are read from an earlier run's list where one is given, so that a mode whose
# clocks hide the crossings (shift and capture time everything on clk_scan) keeps them.
set given {}
if {[info exists ::env(CLASSES)] && $::env(CLASSES) ne ""} {
  set channel [open $::env(CLASSES)]
  foreach line [split [string trim [read $channel]] \n] {
    dict set given [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
}
set listing [open $::env(HOLD_TABLE).classes w]
foreach entry $buffers {
  lassign $entry inst cell
  if {[llength $given]} {
    if {![dict exists $given [$inst getName]]} {
      error "[$inst getName] is not in $::env(CLASSES)"
    }
    lassign [dict get $given [$inst getName]] class group
  } else {
    lassign [classify $inst] class group
  }
  puts $listing [list [$inst getName] $class $group]
  dict set classes [$inst getName] $class
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell}]
  dict incr groups_$class $group
}
close $listing

# worst hold and setup slack through each class's buffers, where parasitics are given
set timed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$timed} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  dict for {class label} $labels {
    dict set worst min $class ""
    dict set worst max $class ""
  }
  foreach entry $buffers {
    set inst [lindex $entry 0]
    set class [dict get $classes [$inst getName]]
    set pin [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
    foreach side {min max} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {[dict get $worst $side $class] eq "" || $slack < [dict get $worst $side $class]} {
        dict set worst $side $class $slack
      }
    }
  }
}

set text {}
lappend text "hold buffers of $design by class of path"
lappend text "database $::env(DATABASE), instances named $pattern, classes [expr {[llength $given] ? "read from $::env(CLASSES)" : "found with $::env(SDC)"}]"
lappend text [format "cell area %.1f um2 (standard cells without macros, partitions and physical cells)" $cell_area]
lappend text ""
if {$timed} {
  lappend text "timed with $::env(SPEF) and $::env(SDC)"
  lappend text [format "worst slack of the level: hold %.3f ns, setup %.3f ns" [worst_slack -min] [worst_slack -max]]
  lappend text ""
}
lappend text [format "%-32s %7s %11s %9s%s" class count "area um2" "% cells" [expr {$timed ? "  worst hold ns  worst setup ns" : ""}]]
set total_count 0
set total_area 0.0
dict for {class label} $labels {
  set share [expr {100.0 * [dict get $area $class] / $cell_area}]
  set slack ""
  if {$timed} {
    foreach side {min max} {
      if {[dict get $worst $side $class] eq ""} {
        append slack [format "%15s" none]
      } else {
        append slack [format "%15.3f" [dict get $worst $side $class]]
      }
    }
  }
  lappend text [format "%-32s %7d %11.1f %9.2f%s" $label [dict get $count $class] [dict get $area $class] $share $slack]
  incr total_count [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
lappend text [format "%-32s %7d %11.1f %9.2f" total $total_count $total_area [expr {100.0 * $total_area / $cell_area}]]
lappend text [format "limit: hold buffers under %s%% of cell area" $::env(HOLD_AREA_LIMIT_PCT)]
lappend text ""
lappend text "largest endpoint groups of each class (buffers, first endpoint of each buffer)"
dict for {class label} $labels {
  set variable groups_$class
  if {![info exists $variable]} continue
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [set $variable]]
  foreach {group number} [lrange $ranked 0 9] {
    lappend text [format "  %-30s %5d  %s" $label $number $group]
  }
}

set channel [open $::env(HOLD_TABLE) w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
if {100.0 * $total_area / $cell_area >= $::env(HOLD_AREA_LIMIT_PCT)} {
  puts "hold buffers $design: over the limit"
  exit 1
}
