# Prove a layout's netlist equal to the RTL. The check runs in a real folder
# with its inputs one folder below, as the checker asks.
set top $env(DESIGN_NAME)
set work [exec realpath -m $env(EQUIV_DIR)]
set removed $env(EQUIV_REMOVED_PORTS)
file delete -force $work
file mkdir $work/in

# reference from the rtl, without the ports that scan insertion drives
set command [list $env(SYNTH_EXE) ref --top $top -o $work/in/ref.v --findings $work/in/findings.txt]
foreach lib $env(SYNTH_LIBS) {
  lappend command --lib $lib
}
foreach port $removed {
  lappend command --remove-port $port
}
exec {*}$command {*}$env(VERILOG_FILES) >@ stdout 2>@ stderr

# An x or undriven net of the reference lets the netlist take any value there.
set channel [open $work/in/findings.txt]
set findings [split [read $channel] \n]
close $channel
set loose [lsearch -all -inline -regexp $findings {^(x|undriven|full_case|parallel_case) }]
foreach finding $loose {
  puts "reference finding: $finding"
}
set golden_x [expr {[llength $loose] ? "dont_care" : "free"}]

# the netlist, with the removed ports turned into wires
set channel [open $env(EQUIV_NETLIST)]
set netlist [read $channel]
close $channel
regexp -indices "module $top \\((\[^;\]*)\\);" $netlist -> header
set ports [lmap port [split [string range $netlist {*}$header] ,] {string trim $port}]
set ports [lmap port $ports {expr {$port in $removed ? [continue] : $port}}]
set netlist [string replace $netlist {*}$header [join $ports ",\n    "]]
foreach port $removed {
  regsub -line "^(\\s*)output(\\s.*\\m$port;)" $netlist {\1wire\2} netlist
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $netlist
close $channel
file copy $env(EQUIV_STAGES) $work/in/stages

set quoted [lmap lib $env(SYNTH_LIBS) {string cat ' $lib '}]
set channel [open $work/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join $quoted {, }]\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \[[join $env(EQUIV_CLOCKS) {, }]\]
reset: {[join [lmap pair $env(EQUIV_RESET) {string map {= ": "} $pair}] {, }]}
reset_cycles: 2
constants: {[join [lmap pair $env(EQUIV_CONSTANTS) {string map {= ": "} $pair}] {, }]}
hints: \['in/stages'\]
threads: $env(EQUIV_THREADS)
budget_wall_s: $env(EQUIV_WALL)
report_json: 'report.json'"
close $channel

cd $work
exit [catch {exec $env(EQUIV_EXE) --config job.yaml >@ stdout 2>@ stderr}]
