# Swap each register for its scan twin, keeping its name and nets. The scan
# pins stay open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create]
foreach {plain scan} $::env(SCAN_SWAP) {
  dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}
utl::report "Scan swap: $swapped registers"
