# The first register by name whose output feeds the next register's scan input
# leaves its chain, which is closed round it, and becomes its plain twin.
set case_block [ord::get_db_block]
set case_twins {sg13g2_sdfrbp_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_2 sg13g2_dfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2}
set case_register ""
foreach case_inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$case_block getInsts]] {
  if {![dict exists $case_twins [[$case_inst getMaster] getName]] || [string match "spare_*" [$case_inst getName]]} continue
  set case_scan [[$case_inst findITerm SCD] getNet]
  set case_q [[$case_inst findITerm Q] getNet]
  if {$case_scan eq "NULL" || $case_q eq "NULL"} continue
  foreach case_iterm [$case_q getITerms] {
    if {[[$case_iterm getMTerm] getName] eq "SCD" && [$case_iterm getInst] ne $case_inst} {
      set case_register $case_inst
      set case_next $case_iterm
      break
    }
  }
  if {$case_register ne ""} break
}
if {$case_register eq ""} {
  error "no register feeds another's scan input directly"
}

$case_next disconnect
$case_next connect $case_scan
set case_name [$case_register getName]
set case_master [dict get $case_twins [[$case_register getMaster] getName]]
set case_location [$case_register getLocation]
set case_pins {}
foreach case_iterm [$case_register getITerms] {
  set case_pin [[$case_iterm getMTerm] getName]
  if {[$case_iterm getNet] ne "NULL" && $case_pin ni {SCD SCE}} {
    lappend case_pins $case_pin [$case_iterm getNet]
  }
}
odb::dbInst_destroy $case_register
set case_plain [odb::dbInst_create $case_block [[ord::get_db] findMaster $case_master] $case_name]
foreach {case_pin case_net} $case_pins {
  [$case_plain findITerm $case_pin] connect $case_net
}
$case_plain setLocation {*}$case_location
$case_plain setPlacementStatus PLACED
puts "$case_name taken off its chain and swapped to $case_master"
