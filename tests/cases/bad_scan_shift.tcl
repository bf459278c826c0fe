# One register on a chain has its scan enable tied low, so it captures its
# functional input while the chain shifts. The chain's wiring is unchanged,
# so only the simulation can see it.
set block [ord::get_db_block]
set register ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set register $inst
    }
  }
  if {$register ne ""} {
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L_LO] connect $low
[$register findITerm SCE] disconnect
[$register findITerm SCE] connect $low
puts "scan enable of [$register getName] tied low"
