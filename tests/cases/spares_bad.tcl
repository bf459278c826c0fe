# one spare input left open and one cluster removed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "spare_\[01\]_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match "spare_1_nand2_1_*" [$inst getName]]} {
    [$inst findITerm A] disconnect
  }
}
foreach inst [$block getInsts] {
  if {[string match "spare_0_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
