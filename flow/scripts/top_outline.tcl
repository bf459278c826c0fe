# Die, core and partition row of the top, from the partition's outline. Sourced by the
# floorplan scripts, and run by tclsh from the flow's settings to print the die and core.

namespace eval top_outline {
  variable channel 40.0
  variable north_strip 400.0
  variable site_x 0.48
  variable site_y 3.78

  # The trunk's buffers and the west pins need rows beside port 0. Below the
  # partitions one row holds the lane ports' buffers, a row's height from their edge.
  variable west 30.24
  variable east 19.68
  variable south 11.34
  variable core_margin_x 4.8
  variable core_margin_y 3.78
}

proc top_outline::snap {value grid} {
  format %.3f [expr {round($value / $grid) * $grid}]
}

proc top_outline::plan {width height} {
  variable channel
  variable north_strip
  variable site_x
  variable site_y
  variable west
  variable east
  variable south
  variable core_margin_x
  variable core_margin_y

  # channels end at most 40 um wide, on the vertical tracks
  set pitch [expr {floor(($width + $channel) / $site_x) * $site_x}]
  set row [expr {3 * $pitch + $width}]

  # 3:2, wide enough for the row and tall enough for the north strip
  set die_x [expr {$west + $row + $east}]
  set die_y [expr {$south + $height + $north_strip + $core_margin_y + $site_y}]
  set die_x [expr {max($die_x, 1.5 * $die_y)}]
  set die_x [format %.3f [expr {ceil($die_x / $site_x) * $site_x}]]
  set die_y [snap [expr {$die_x / 1.5}] 0.42]

  set row_x [snap [expr {$west + ($die_x - $west - $row - $east) / 2.0}] $site_x]
  set row_y [snap $south 0.42]
  set origins {}
  for {set index 0} {$index < 4} {incr index} {
    lappend origins [list [format %.3f [expr {$row_x + $index * $pitch}]] $row_y]
  }

  set core [list $core_margin_x $core_margin_y [format %.3f [expr {$die_x - $core_margin_x}]] \
      [format %.3f [expr {$die_y - $core_margin_y}]]]
  set strip [format %.2f [expr {[lindex $core 3] - $row_y - $height}]]
  if {$strip < $north_strip} {
    error "north strip of $strip um is under $north_strip um"
  }
  dict create die [list 0 0 $die_x $die_y] core $core origins $origins \
      channel [format %.2f [expr {$pitch - $width}]] strip $strip
}

# the SIZE of a macro in a LEF file
proc top_outline::lef_size {file macro} {
  set in [open $file]
  set inside 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { set inside [expr {$name eq $macro}] }
    if {$inside && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      close $in
      return [list $width $height]
    }
  }
  close $in
  error "no SIZE of $macro in $file"
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv lef macro
  set plan [top_outline::plan {*}[top_outline::lef_size $lef $macro]]
  puts [join [concat [dict get $plan die] [dict get $plan core]]]
}
