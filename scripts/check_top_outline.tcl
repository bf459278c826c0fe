# Hold the top's layout to its outline targets: a 3:2 die, the four partitions
# in a row along the south edge with port 0 westmost, plain channels of at most
# 40 um between them, and a north strip of at least 400 um.
# Environment: DATABASE, and optionally CASE, a script that alters the design.
read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set ratio [expr {$die_width / $die_height}]
puts [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
if {abs($ratio - 1.5) > 0.01} {
  lappend failures [format "die ratio %.3f is not 3:2" $ratio]
}

# partitions by name, west to east
set ports {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_port$index]
  if {$inst eq "NULL"} {
    lappend failures "u_port$index is missing"
    continue
  }
  set box [$inst getBBox]
  lappend ports [list $index [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
}

set previous {}
set highest 0.0
foreach port $ports {
  lassign $port index x_min x_max y_min y_max orient
  puts [format "u_port%d at (%.2f %.2f) to (%.2f %.2f) %s" $index $x_min $y_min $x_max $y_max $orient]
  if {$y_min > 20.0} {
    lappend failures [format "u_port%d stands %.2f um above the south edge" $index $y_min]
  }
  set highest [expr {max($highest, $y_max)}]
  if {$previous ne ""} {
    lassign $previous last_index last_x_min last_x_max
    set channel [expr {$x_min - $last_x_max}]
    puts [format "channel u_port%d to u_port%d %.2f um" $last_index $index $channel]
    if {$channel < 0} {
      lappend failures "u_port$index is not east of u_port$last_index"
    } elseif {$channel > 40.0} {
      lappend failures [format "channel u_port%d to u_port%d is %.2f um, over 40 um" $last_index $index $channel]
    }
  }
  set previous $port
}

set strip [expr {$die_height - $highest}]
puts [format "north strip %.2f um" $strip]
if {$strip < 400.0} {
  lappend failures [format "north strip %.2f um is under 400 um" $strip]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_top_outline: FAIL"
  exit 1
}
puts "check_top_outline: PASS"
