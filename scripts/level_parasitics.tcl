# Parasitics of one level as SPEF, with the netlist of the same database, so
# that flat timing reads a matching pair: extracted from a routed database,
# estimated from the placement before that.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(EXTRACT)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  set kind extracted
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF)
  set kind "estimated from placement"
}
write_verilog $::env(NETLIST)
set channel [open $::env(SPEF).kind w]
puts $channel $kind
close $channel
puts "level_parasitics: [file tail $::env(SPEF)] ($kind) and [file tail $::env(NETLIST)] written from $::env(DATABASE)"
