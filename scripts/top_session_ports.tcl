# The die ports' worst setup and hold slack by group in the top's own session,
# the partitions read as their timing views, on one corner's SPEF of the final
# top: DATABASE, PORT_VIEWS, SDC, CORNER (slow or fast), SPEF. Flat timing
# prints the same groups (die ports), so that the two can be set side by side.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set library [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty $platform/lib/$library
read_liberty $::env(PORT_VIEWS)/link_port_$corner.lib
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set groups {
  fabric-out {fab_out_*_valid fab_out_*_header* fab_out_*_data* fab_in_*_ready}
  fabric-in {fab_in_*_valid fab_in_*_header* fab_in_*_data* fab_out_*_ready}
  lanes-out {lane_tx_data_*}
  lanes-in {lane_rx_data_*}
}
puts [format "top session, corner %s, %s: worst slack through the die ports by group" $corner [file tail $::env(SDC)]]
puts [format "%-10s %5s %9s %9s %s" group bits setup_ns hold_ns "worst hold at"]
foreach {group patterns} $groups {
  set setup ""
  set hold ""
  set worst ""
  set ports [get_ports $patterns]
  foreach port $ports {
    set value [get_property $port slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($setup eq "" || $value < $setup)} {
      set setup $value
    }
    set value [get_property $port slack_min]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($hold eq "" || $value < $hold)} {
      set hold $value
      set worst [get_full_name $port]
    }
  }
  if {$setup eq "" || $hold eq ""} {
    error "group $group has no timed port"
  }
  puts [format "%-10s %5d %9.3f %9.3f %s" $group [llength $ports] $setup $hold $worst]
}
