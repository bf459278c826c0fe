set top $env(DESIGN_NAME)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries: standard cells first, for the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# registers stay one to one with the rtl, uninverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
foreach box [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}] {
  read_rtl -blackbox $box
}
foreach parameter [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : {}}] {
  read_rtl -parameter $parameter
}
read_rtl -top $top -ignore_assertions {*}$env(VERILOG_FILES)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SDC_FILE)

synthesize -effort high -stages $env(SYNTH_STAGES)
report_results
report_estimate -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.rpt
report_cell_usage -flat > $env(SYNTH_REPORTS)/synth_cells.rpt
write_netlist $out
