# two TopMetal2 straps 6 um wide and 200 um long, 2 um apart, on the supply net
set block [ord::get_db_block]
set net [$block findNet VDD]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set swire [odb::dbSWire_create $net ROUTED]
set x [ord::microns_to_dbu 1000]
set y [ord::microns_to_dbu 1200]
odb::dbSBox_create $swire $layer $x $y [expr {$x + [ord::microns_to_dbu 200]}] [expr {$y + [ord::microns_to_dbu 6]}] STRIPE
set y [expr {$y + [ord::microns_to_dbu 8]}]
odb::dbSBox_create $swire $layer $x $y [expr {$x + [ord::microns_to_dbu 200]}] [expr {$y + [ord::microns_to_dbu 6]}] STRIPE
