read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case [file tail $::env(CASE)] applied"
  source $::env(CASE)
}
if {[catch {source $::env(CHECK_SCRIPT)} message]} {
  puts "tm2-spacing: FAIL ($message)"
  exit 1
}
puts "tm2-spacing: PASS"
