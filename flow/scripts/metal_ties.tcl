# The tie cells of the metal-programmable bits are held as synthesis left
# them, with their nets, since the tie repair would replace each by a new cell
# beside its load and drop the open one.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.u_tie_(low|high)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr held
  }
}
puts "metal tie cells held: $held"
