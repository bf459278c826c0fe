# layers and adjustments again, in this stage's own session
source [file join [file dirname [info script]] top_fastroute.tcl]
source [file join [file dirname [info script]] top_antenna.tcl]
