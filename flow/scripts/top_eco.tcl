# Post-route repair on the routed top, with sign-off's extracted parasitics of the
# same layout at the slow and the fast corner. Only new and resized cells move, and
# only the nets at their pins are routed again.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
source [file join [file dirname [info script]] top_port_budgets.tcl]
# the partition's budgets are functional-mode figures; on extracted parasitics the
# views' shares came within 0.05 ns of flat timing, so the margin here is smaller
if {[sdc_mode $::env(MODE_SDC)] in {func func150}} {
  set ::env(NORTH_BUDGET_MARGIN) $::env(NORTH_BUDGET_MARGIN_ROUTED)
  source [file join [file dirname [info script]] top_budgets.tcl]
}
set_dont_use $::env(DONT_USE)

proc top_eco_report {stage} {
  utl::report [format "%s: setup %.3f ns, hold %.3f ns" $stage [worst_slack -max] [worst_slack -min]]
  report_check_types -max_capacitance -violators
}
top_eco_report "before repair"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source [file join [file dirname [info script]] top_fastroute.tcl]
global_route -start_incremental

# Output port buffers of drive 1 or 2 that stand more than 1,000 um from their
# pin, about 250 fF of wire, are sized to drive 4 before the repair. On trial
# t150-4 the AXI4-Lite read data buffers sat 1,050 to 1,240 um from their pins,
# beside their registers, and two drove 316 and 328 fF against 300 fF once
# routed, after the repair's own estimate had put one under the limit and not
# seen the other.
set sized {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2} || [$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {[ord::dbu_to_microns $distance] > 1000} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      lappend sized [$bterm getName]
    }
  }
}
utl::report "[llength $sized] output port buffers sized to drive 4: [lrange $sized 0 7]"

# In shift, the inverters that earlier repairs strung between each scan_out AND gate
# and its pin go: placed across the die, they took 2.5 ns on a wire of 10 um. An
# odd chain keeps its last inverter for the polarity.
if {[string match *.shift.sdc $::env(MODE_SDC)]} {
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match top_scan_out_gate_* [$gate getName]]} continue
    set net [[$gate findITerm X] getNet]
    set chain {}
    while {![llength [$net getBTerms]]} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set inst [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} break
      lappend chain $inst
      set net [[$inst getFirstOutput] getNet]
    }
    if {![llength [$net getBTerms]] || [llength $chain] < 2} continue
    set target $net
    if {[llength $chain] % 2} {
      set chain [lrange $chain 0 end-1]
      set target [[[lindex $chain end] getFirstOutput] getNet]
    }
    set output [$gate findITerm X]
    set first [$output getNet]
    $output disconnect
    foreach inst $chain {
      set inner [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      if {$inner ne $target && [llength [$inner getITerms]] == 0} {
        odb::dbNet_destroy $inner
      }
    }
    if {[llength [$first getITerms]] == 0} {
      odb::dbNet_destroy $first
    }
    # the pin keeps a buffer of its own, beside it
    if {[llength [$target getBTerms]]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "[$gate getName]_port_buffer"]
      set inner [odb::dbNet_create $block "[$gate getName]_port"]
      $output connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $target
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
    } else {
      $output connect $target
    }
    dict unset before [$gate getName]
    incr removed [llength $chain]
  }
  utl::report "scan_out: $removed repair inverters removed"
}

# Pins over their capacitance limit at the extracted loads, with a small margin
# since the new wires are estimated. In func, setup is repaired to 0.3 ns at every
# endpoint, since flat timing, which takes the mean clock arrival over both levels,
# read port paths up to 0.17 ns worse than this session does. In shift the same
# margin made repair string inverters from scan_out pins across the die, so it
# stays at 0.1 ns there.
repair_design -cap_margin 5 -slew_margin 10
if {[sdc_mode $::env(MODE_SDC)] in {func func150}} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_last_gasp
} else {
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp
}
# Hold buffers keep 0.05 ns of setup, since their new wires are estimated: with
# none kept, one on fab_out_rsp_ready left setup 0.007 ns short at sign-off.
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.03 -setup_margin 0.05
set_case_analysis 0 [get_ports test_mode]

# legalise the new and resized cells alone
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::report "[llength $moved] cells new or resized"

# wires of every net at a new, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "[dict size $nets] nets to route again"
global_route -end_incremental

proc top_eco_diodes {} {
  llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]
}
set diodes [top_eco_diodes]
set route_args [list -output_drc $::env(OUT_DIR)/eco_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer TopMetal1 -or_seed 1 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again, so repair and route
# again, up to three rounds, until the router's check is clean.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  incr rounds
  repair_antennas
  detailed_route {*}$route_args
}
utl::report "antenna repair rounds: $rounds, diodes $diodes before and [top_eco_diodes] after"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DIR)/eco.odb
write_def $::env(OUT_DIR)/eco.def
write_verilog $::env(OUT_DIR)/eco.v
