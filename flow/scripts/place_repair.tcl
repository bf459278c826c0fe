# setup repair on the legal placement; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
