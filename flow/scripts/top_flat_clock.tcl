# Clock arrival and slack across both levels: the top's routed netlist with the
# partition's netlist in each instance, each with its own extracted parasitics.
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design link_top
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# Arrival at every register and memory clock pin, by level. The divider register
# is clocked early on purpose and stands apart.
set groups {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  # the spare flip-flops of both levels have no clock
  if {[string match "spare_*" $name] || [string match "u_port?/spare_*" $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  if {[string match u_clock_divider.phase* $name]} {
    puts [format "clock %s divider register %.3f ns" $corner $arrival]
    continue
  }
  set group [expr {[regexp {^(u_port[0-3])/} $name -> partition] ? $partition : "top"}]
  if {[string match *RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
    append group _sram
  }
  dict lappend groups $group $arrival
}
set all {}
foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  lappend all {*}$values
  puts [format "clock %s %s: %d pins, %.3f to %.3f ns, mean %.3f" $corner $group [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set all [lsort -real $all]
puts [format "clock %s all: %d pins, insertion %.3f to %.3f ns, spread %.3f ns" $corner [llength $all] \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
puts [format "flat %s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

