# A placed partition broken once for each placement check: a constraint that
# matches nothing, an output left without a delay, the east replay macro moved
# onto the west one, and a cell cut off its supply.
set_input_delay 1.0 -clock clk_core [get_ports no_such_port]
unset_output_delay -clock clk_core [get_ports rx_valid]

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set west [lsearch -inline -glob [lmap inst $macros {list [$inst getName] $inst}] *replay_lo*]
set east [lsearch -inline -glob [lmap inst $macros {list [$inst getName] $inst}] *replay_hi*]
set box [[lindex $west 1] getBBox]
[lindex $east 1] setPlacementStatus PLACED
[lindex $east 1] setLocation [expr {[$box xMin] + 50000}] [$box yMin]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
