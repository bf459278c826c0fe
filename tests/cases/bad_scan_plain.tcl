# The first register by name whose output feeds the next register's scan input
# leaves its chain, which is closed round it, and becomes its plain twin.
set block [ord::get_db_block]
set twins {sg13g2_sdfrbp_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_2 sg13g2_dfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2}
set register ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![dict exists $twins [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} continue
  set scan_input [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$scan_input eq "NULL" || $output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
      set register $inst
      set next $iterm
      break
    }
  }
  if {$register ne ""} break
}
if {$register eq ""} {
  error "no register feeds another's scan input directly"
}

$next disconnect
$next connect $scan_input
set name [$register getName]
set master [dict get $twins [[$register getMaster] getName]]
set location [$register getLocation]
set pins {}
foreach iterm [$register getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] ne "NULL" && $pin ni {SCD SCE}} {
    lappend pins $pin [$iterm getNet]
  }
}
odb::dbInst_destroy $register
set plain [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
foreach {pin net} $pins {
  [$plain findITerm $pin] connect $net
}
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
puts "$name taken off its chain and swapped to $master"
