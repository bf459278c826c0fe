# A routed partition broken once for each routed check: hold asked with more
# margin than the tree and repair left, a fanout limit under the tree's, and
# a quarter of the cells renamed as hold buffers.
set_clock_uncertainty -hold 0.5 [all_clocks]
set_max_fanout 4 [current_design]

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$count < 6000 && ![[$inst getMaster] isBlock]} {
    $inst rename hold_case_$count
    incr count
  }
}
