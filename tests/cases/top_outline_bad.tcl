# deliberate bad input: port 3 moved 60 um east, so its channel is 100 um wide
set inst [[ord::get_db_block] findInst u_port3]
$inst setPlacementStatus PLACED
set origin [$inst getLocation]
$inst setLocation [expr {[lindex $origin 0] + 60 * 1000}] [lindex $origin 1]
