source [file join [file dirname [info script]] top_scan.tcl]
source [file join [file dirname [info script]] top_partition_reset.tcl]
source [file join [file dirname [info script]] spares.tcl]
global_connect
