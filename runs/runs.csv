run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
lp-place-1,3304550,link_port,place,0.937,0.000,-0.406,,,,"scan_out through an AND with test_mode, func false path on scan_out removed, tracks at 0.48 by 0.42; was +0.861 and -0.40 with the false path and the platform tracks; place-check, equiv and check-floorplan pass"
lp-cts-1,e79387a,link_port,cts,0.06,0.000,0.100,,,,"working tree: CTS_ARGS -no_insertion_delay -max_skew 0.15 -distance_between_buffers 100, diameter 60; 3658 clock buffers in 35 levels, tree skew 1292 ps with gated branches left unbalanced, 1177 hold buffers; rejected"
lp-cts-2,e79387a,link_port,cts,0.42,0.000,0.100,,,,"working tree: diameter 60, -max_skew 0.2; 3051 clock buffers in 8 levels, latency 1353 to 1559 ps, skew 206 ps, 222 hold buffers"
lp-cts-3,3304550,link_port,cts,0.51,0.000,0.100,,,,"diameter 120, -max_skew 0.2; 1936 clock buffers in 8 levels, latency 1320 to 1563 ps, skew 243 ps, 189 hold buffers; kept"
lp-grt-1,3304550,link_port,grt,0.759,0.000,0.100,0,,583558,"estimate on global routes, both corners in one session; one gcell edge over its adjusted capacity by one track with free tracks; 80 more hold buffers; 9 diodes"
lp-route-1,3304550,link_port,route,,,,,0,583558,"router violations 326 to 0 in 5 passes and one antenna round (70 antenna nets repaired); check_antennas 0"
lp-check-1,3304550,link_port,route-check,1.022,0.000,-0.375,,,,"func slow; no wires in the timing: extract_parasitics without -for_timing leaves timing unannotated (LPN-0014); check script fixed"
lp-check-2,3304550,link_port,route-check,0.738,0.000,0.148,,0,583558,"func slow on extracted wires; fast +2.404 setup +0.068 hold; shift and capture slow +3.164/+0.148, fast +3.513/+0.068; clock pins 6577 at 1.115 to 1.455 ns slow, SRAM pins 1.115 to 1.155; 271 hold buffers, 0.43% of cell area"
so-1,7ba6a58,link_port,signoff,0.719,0.000,0.053,0,0,583607,"first whole sign-off: 27 checks pass, electrical fails on port_buffers (8 scan_out ports driven by the test_mode gate with no buffer), record fails for want of a recorded row; clock_latency 1.494 ns, clock_skew 0.169 ns, drc 0, router 0"
lp-place-2,6e55c4b,link_port,place,0.867,0.000,-0.408,,,,"buffer at each scan_out port behind the test_mode gate, gate and buffer dont_touch"
lp-cts-4,6e55c4b,link_port,cts,,,0.100,,,,"same tree options as lp-cts-3 on the new placement: 1646 clock buffers, latency 1413 to 1616 ps, skew 204 ps, 175 hold buffers"
lp-grt-2,6e55c4b,link_port,grt,0.652,0.000,0.100,0,,,"three gcell edges over the adjusted capacity by 4 tracks in all, with free tracks; 33 hold buffers, 7 diodes"
lp-route-2,6e55c4b,link_port,route,,,,,0,583344,"router violations 354 to 0, 82 antenna nets repaired, check_antennas 0"
lp-check-3,6e55c4b,link_port,route-check,0.625,0.000,0.187,,0,583344,"func slow on extracted wires; fast +2.370 setup +0.077 hold; shift and capture slow +2.982/+0.187, fast +3.437/+0.077; clock pins 1.250 to 1.495 ns slow and 0.540 to 0.650 fast, SRAM pins 1.250 to 1.260 slow; 209 hold buffers, 0.42% of cell area; check_floorplan passes on the final database"
so-2,6e55c4b,link_port,signoff,0.461,0.000,0.046,0,0,583382,"whole sign-off with --record: every layout, timing and netlist check passes (electrical 28 of 28); bench, gatesim, coverage and mutants fail on the top testbench's core_reset test (axi_aclk high phase of 3.75 ns) at that time; clock_latency 1.537 ns, clock_skew 0.152 ns, port_skew 0.102 ns, ir drop 0.06%, 31.6 mW"
so-3,e8d831e,link_port,signoff,,,,,,,"--only bench,gatesim,coverage,mutants on the so-2 layout, with the testbench's uncommitted working-tree edits: all four pass, core_reset included"
lt-place-1,1aa326a,link_top,place,0.145,0.000,0.311,,,,"placement-based partition views, ideal clocks, func slow; scan_out behind the test_mode gate, so the former -0.731 ns on scan_out is gone; place-check fails only on the forwarded clock port axi_aclk as an unconstrained endpoint"
lt-grt-1,1aa326a,link_top,grt,,,,3884,,,"working tree: density 0.85, adjustments 0.65 Metal2, 0.5 Metal3, 0.15 above; overflow in the 100 um above u_port1 and u_port2"
lt-grt-2,1aa326a,link_top,grt,,,,3485,,,"working tree: density 0.60; congestion unchanged in place"
lt-grt-3,1aa326a,link_top,grt,-0.122,-0.181,-0.126,38,,,"adjustments 0.25 on Metal2 and Metal3; slow, on global routes; hold misses on the lane inputs, which run straight into the partitions"
lt-route-1,1aa326a,link_top,route,,,,,477,,"working tree: Metal1 shorts where the west margin's rails touch u_port0"
lt-route-2,1aa326a,link_top,route,,,,,0,,"rows stop 0.96 um short of the partitions"
lt-sta-1,1aa326a,link_top,signoff-timing,-0.406,-0.636,-0.002,,0,,"sign-off timing only: setup on a cfg_dest_limit path across the die; 70 clock nets over fanout 8; clk_axi registers 1.59 ns early in shift; 785 nets with partial parasitics"
lt-sta-2,1aa326a,link_top,signoff-timing,,,-0.032,,0,,"working tree: setup met in every mode and corner; hold misses in shift at fast; lane output hold -0.022 ns fast; 512 lane ports without a buffer"
lt-sta-3,1217ef8,link_top,signoff-timing,,,-0.063,43,0,,"setup met; lane buffers in a row below the partitions; shift hold -0.063 ns fast from clk_axi registers, early in test mode; scan_out port buffer 499 fF"
lt-sta-4,e298587,link_top,signoff-timing,,,-0.054,274,0,675741,"working tree before the net renaming: setup met; func hold -0.054 ns slow from the divider register; 6 pins over capacitance, up to 315 fF; 2656 hold buffers, 4.3% of cell area"
so-4,6147dad,link_port,signoff,0.461,0.000,0.046,0,0,583382,"whole sign-off on the so-2 layout with the testbench's working-tree edits: 28 checks pass, record fails only because bench_first_refusal_cycles (152) was missing from the record of so-2, whose core_reset test had failed; rerun with --record as so-5"
lt-so-1,e298587,link_top,signoff,-0.081,-0.081,-0.012,274,0,690949,"first whole sign-off, SIGNOFF FAIL, 21 pass; fail: slack (1 setup endpoint func slow, 1 hold func fast), electrical (6 pins over 300 fF), constrained and crossings (partition views without scan and rx_header[47] arcs), ir 1.80%, equiv and rtl (u_port0/scan_in rewired), structure (allows not yet listed), levels (partition run FAIL), record; drc 0, lvs pass; clock latency 4.150 ns, port skew 0.252 ns; flat insertion 3.995 to 4.371 ns slow, spread 0.376 ns; 166.5 mW"
lt-log-1,a310b16,link_top,signoff-logic,,,,,,,"structure on the lt-so-1 layout with the [[allow]] entries: pass (4 constant outputs, 24 unread inputs, 8 latches listed); [[inserted]] refused u_port0/scan_in*"
lt-sta-5,a310b16,link_top,signoff-timing,0.256,0.000,-0.005,275,0,,"working tree with the scan_out port buffers and gates moved back to their pins after the repairs; timing only, on build/t/exp2: setup met in every mode and corner, hold -0.005 ns func fast (scan_in[7] to u_axi_regs.rdata[9] SCD), 3 pins over capacitance (311 fF), clocks pass; constrained fails as in lt-so-1"
so-5,6147dad,link_port,signoff,0.461,0.000,0.046,0,0,583382,"whole sign-off with --record on the so-2 layout and the testbench's working-tree edits: SIGNOFF PASS, 28 checks passed, record N/A (figures written)"
lt-grt-4,a310b16,link_top,grt,,,,78019,,,"working tree: Metal5 straps over both lane row rails with a via stack every 20 um, drawn after the grid; the strip below the partitions lost its horizontal tracks (464 nets across the edge below u_port0 against 47 tracks), GRT-0116; rejected"
lt-ir-1,55e8b0d,link_top,signoff-ir,,,,65,0,,"Metal1 straps widen the lane row's VDD rail up to 0.34 um below each partition and its VSS rail down to the die edge; sign-off ir and grid only: VDD 0.48% (5.7 mV, at FILLER_0_7292 (3505.4, 7.6)), VSS 0.25%, grid pass; was VDD 1.80% in lt-so-1"
lt-sta-6,55e8b0d,link_top,signoff-timing,0.205,0.000,0.068,65,0,,"slack and electrical on the layout of lt-ir-1: setup and hold met in every mode and corner, 4 pins over 300 fF (u_port0/rx_data[103] 307.9 fF, u_port0/rx_data[105] 307.4 fF)"
lt-eco-1,c7b7cf9,link_top,eco,0.206,0.000,0.076,,0,,"post-route repair on the lt-ir-1 layout with sign-off's parasitics: 12 resized and 20 buffers for capacitance, 108 hold buffers (padding, hold already met), 261 nets routed again, 20 antenna jumpers, 0 router violations; figures before repair"
lt-sta-7,c7b7cf9,link_top,signoff-timing,0.237,0.000,0.099,,0,,"slack and electrical on the repaired layout: every item passes, no pin over 300 fF"
lt-so-2,c7b7cf9,link_top,signoff,0.237,0.000,0.099,65,0,690073,"whole sign-off with --record of the repaired layout: SIGNOFF OPEN, 26 pass; open only on pending rows: equiv and rtl (u_port0/scan_in rewired, 5 registers undecided), crossings (28 func, 36 capture) and constrained (partition views without scan arcs); ir 0.48%, no pin over 300 fF, levels pass; clock latency 3.699 ns, port skew 0.269 ns; 166.6 mW; 23 figures written to runs/signoff.csv"
lt-so-3,7a82f74,link_top,signoff,-0.569,-2.046,0.099,65,0,690073,"whole sign-off of the lt-so-2 layout with partition views that keep the scan arcs (write_abstract.tcl without the scan case analysis): crossings and constrained now pass; shift and capture output setup -0.569 ns at scan_out from u_port3's last lockup latch, record fails on that figure; equiv and rtl open as before; drc, lvs, ir, electrical, levels pass"
oc-1,7a82f74,both,own-checks,-0.129,-0.405,0.077,,,,"make own-checks on the signed-off partition and the repaired top: flat timing func met (+0.643 slow, hold +0.077 fast), shift and capture -0.129 ns slow at scan_out; clock report insertion 3.614 ns slow, skew 1.350 ns from the divider register (the spread without it not computed on this layout); hold buffers 0.42% and 4.20%; scan shift through all eight chains of 4114 to 4119 registers passes; no control output unknown after reset; every bad case fails as it must"
lt-eco-2,2b22030,link_top,eco,0.236,0.000,0.095,,0,690303,"post-route repair of the lt-so-2 layout in shift mode (make -f flow/link_top/eco.mk BUILD_DIR=build/link_top/eco SDC_FILE=constraints/link_top.shift.sdc), on lt-so-3's extracted parasitics: shift setup -0.782 ns before repair, 36 cells new or resized, 52 nets routed again, router violations 40 to 0"
lt-so-4,2b22030,link_top,signoff,0.236,0.000,0.095,,0,690303,"whole sign-off with --record of the lt-eco-2 layout and the partition views with scan arcs: 27 checks pass, shift and capture setup met; open only on equiv and rtl (u_port0/scan_in rewired by the top's scan segment, 5 AXI registers undecided); the slack and record rows of lt-so-3 were stale and are removed, so the verdict with the pending list as committed is SIGNOFF OPEN"
oc-2,2b22030,both,own-checks,0.579,0.000,0.076,,,,"make own-checks on the signed-off partition and the lt-eco-2 top: flat timing met in every mode and corner (shift +0.579 ns slow, hold +0.076 ns fast); clock report insertion 3.615 ns slow, skew 1.350 ns from the divider register; hold buffers 0.42% and 4.23%; scan shift through all eight chains passes; four-state check passes; every bad case fails as it must"
lt-so-5,a365b9b,link_top,signoff-partial,,,,,,,"--only slack,record,crossings,constrained on the lt-eco-2 layout with the committed pending list: all four pass (slack 72 of 72, record 5 of 5); with lt-so-4's other checks this leaves equiv and rtl as the only failures, both on pending rows"
lp-route-3,d391611,link_port,route-check,0.851,0.000,0.080,,0,,"lane budgets 4.25 ns in and 4.0 ns out (the die pins' 3.0 ns plus the top's lane row); func slow +0.851, fast hold +0.080; shift and capture slow +2.940, fast hold +0.080; the pin placer moved 777 of 826 pins against so-5's layout"
lp-route-4,ec2f968,link_port,route-check,0.616,0.000,0.070,,0,,"lane pins spread evenly, 4.3 um apart, by the floorplan script; func slow +0.616, fast hold +0.070; shift and capture slow +2.985, fast +0.070"
lt-grt-5,3261b4c,link_top,grt,,,,2489,,,"working tree: scan segment after port 3, divider tap on the register tree, on the views of lp-route-3: GRT-0116, 92 lane nets across 76 tracks below u_port2; the partition's lane pins in clusters of 31 to 130 um"
lt-grt-6,3261b4c,link_top,grt,,,,1144,,,"working tree: views of lp-route-4 (lane pins spread): 75 gcells over after the first route, 1144 after the flow's repair (424 hold buffers on the lane inputs) in the single row below the partitions, GRT-0232; divider register at 3.938 ns, clk_axi registers at 5.275 ns (placement estimate), over 5.1 ns"
lt-grt-7,3261b4c,link_top,grt,,,,1818,,,"working tree: repairs moved after the lane hold split, clk_axi tree of two levels by script: the split took slow-corner steps against fast-corner margins and left lane inputs at 0.012 ns, 620 hold buffers, GRT-0232"
lt-grt-8,3659029,link_top,grt,,,,49,,,"split in one-buffer steps on the fast corner's margins: lane hold 0.165 to 0.190 ns in and 0.231 to 0.234 ns out, 845 hold buffers in all; divider register at 3.628 ns from clknet_12_3_0_clock_tap_top_out aimed at 3.621 ns, clk_axi registers at 4.912 ns (placement estimate); detailed route 0 violations"
lt-eco-3,3659029,link_top,eco,-0.282,,0.061,,0,,"post-route repair of the lt-grt-8 layout on its own extracted parasitics: func setup -0.282 ns before repair, 509 cells new or resized, 855 nets routed again, router violations 425 to 0; then shift: setup +1.898 before, 107 cells, 204 nets, 0 violations"
lt-sta-8,0dd8b01,link_top,signoff-partial,0.055,0.000,0.110,,,,"--only parasitics,slack,electrical,clocks,crossings,constrained,sdc,exceptions,structure,equiv,rtl on the lt-eco-3 layout: all pass but rtl, which fails only on its stale pending row; equiv 6 of 6 and rtl with no undecided register; worst setup +0.055 ns func slow, u_axi_regs.replay_timeout[10] to u_port3/cfg_replay_timeout[10] across the die; hold +0.110 ns"
ho-1,ef91024,both,handoff,,,,,,,"make handoff on the so-5 partition and the lt-eco-2 top: each of the 18 hand-off SDCs read alone gives sign-off's worst setup and hold within 1.3 ps with no unconstrained endpoint but axi_aclk; the top's LEF matches its layout pin for pin; its timing model misses flat timing by 80 to 240 ps"
so-6,45f245f,link_port,signoff,0.632,0.000,,0,0,,"whole sign-off of the lp-route-4 layout (lane budgets 4.25 in, 4.0 out): every check passes but record, which lacks bench_random_order_frame_interval_cycles and holds so-5's slack; not recorded"
hc-1,d9d1e7e,both,hold-classes,,,0.110,,,,"hold buffers by class of path on lp-route-4 and lt-eco-3 (scripts/hold_classes.tcl): partition 225 cells, 0.46% of cell area; top 2,957, 4.26%, fabric ports 1,188 and scan 823 the largest classes (runs/hold_closure.rst)"
lt-ant-3,9eadb6c,link_top,grt,,,,,,,"antenna study: global route as the flow ran it behind lt-eco-2, 2,756 blanket diodes, 89 antenna violations at global route, 2,792 diodes after detailed route"
lt-ant-7,9eadb6c,link_top,route,,,,,0,,"antenna study: a diode only where the partition's abstract states no area (4 pins), 225 diodes after detailed route, router's antenna check 0; strict antenna deck 0 violations (lt-ant-8); no post-route repair, sign-off's antenna check not run"
lp-route-5,cadabb7,link_port,route-check,1.058,0.000,0.070,,0,,"lane budgets 4.25 ns each way: func slow +1.058, fast hold +0.070; shift and capture slow +2.962"
lt-grt-9,83b96a8,link_top,grt,,,,44,,,"working tree with the antenna study's script (4 diodes at the partition edges): on lp-route-5's views, partitions aimed 0.15 ns before the top and held there by the lane split; routed with no violation"
lt-eco-4,83b96a8,link_top,eco,-0.337,,0.071,,0,,"post-route repair of lt-grt-9 with setup margin 0.1 ns: func setup -0.337 before, 722 cells; shift +1.696 before, 189 cells"
lt-sta-9,83b96a8,link_top,signoff-partial,0.081,0.000,0.107,,,,"slack, electrical, clocks, crossings, constrained, sdc, exceptions, structure, equiv and rtl on lt-eco-4: all pass; worst setup +0.081 ns func slow, u_port0/rx_valid into the west pair register"
oc-3,45f245f,both,own-checks,0.588,0.000,0.070,,,,"own checks on lp-route-5 and lt-eco-4: flat timing met in every mode and corner (func +0.588 slow, hold +0.070 fast), clock report passes (core skew 0.425 ns, insertion 3.674 ns slow, clk_axi offset 0.855 ns), hold buffers, scan shift (after the chain trace took inverter pairs on test_mode) and four-state checks pass"
lt-lay-1,83b96a8,link_top,signoff-partial,,,,,,,"antenna, routing, placement, grid, ir, lvs, macros, power on lt-eco-4: antenna fails on 28 nets at partition inputs after the post-route repairs (ratio up to 352.19 against 200); lvs fails only because the partition views of the working folder had no sign-off"
lt-grt-10,6dffc36,link_top,route,,,,59,0,,"clean clone with the blanket antenna script, on lp-route-5's views: 2,773 diodes at the partition edges, routed with no violation"
lt-sta-10,6dffc36,link_top,signoff-partial,,,,,,,"lt-grt-10 after both post-route repairs (func 488 cells from -0.235 ns, shift 114): size, structure, equiv, rtl, crossings, placement, antenna, grid, parasitics, electrical, slack, macros, corners, power, routing, ir, clocks, exceptions, constrained, sdc all pass"
oc-4,6dffc36,both,own-checks,0.670,0.000,0.070,,,,"own checks on lp-route-5 and lt-sta-10's layout: all pass; flat func +0.670 slow, hold +0.070 fast; core skew 0.401 ns and insertion 3.668 ns slow, clk_axi offset 0.834 ns"
rel-1,83d5601,both,make-signoff,,,,,,,"make signoff SIGNOFF_RECORD=--record in a clean clone with an empty build folder: both levels from RTL to GDS with the top's two post-route repairs in 37 minutes; SIGNOFF PASS on link_port (so-7) and link_top (lt-so-6), own checks pass (oc-5), pictures drawn; figures recorded in runs/signoff.csv"
so-7,83d5601,link_port,signoff,0.978,0.000,0.053,0,0,585108,"run rel-1: SIGNOFF PASS, 29 checks, lock compared, die-area goal met; clock latency 1.493 ns, skew 0.146 ns, port skew 0.079 ns, IR 0.06%, 31.2 mW, 17,135 cells at synthesis"
lt-so-6,83d5601,link_top,signoff,0.125,0.000,0.102,59,0,693284,"run rel-1: SIGNOFF PASS, 30 checks, equiv and rtl with no pending row, levels and die-area goal pass, drc without the kit's extra rules; shift setup +1.967 ns, IR 0.46%, 165.5 mW, 21,102 cells at synthesis"
oc-5,83d5601,both,own-checks,0.670,0.000,0.070,,,,"run rel-1: flat timing met in every mode and corner, clock report passes (core skew 0.401 ns slow and 0.170 ns fast, insertion 3.668 ns, clk_axi registers at 4.397 ns, offset 0.834 ns in func), hold buffers 0.45% and 4.38%, scan shift through 8 chains of 4,113 to 4,118 registers, four-state check, TM2.bR (82 wide lines), outline and every bad case as required"
ho-2,61bb020,both,handoff,,,,,,,"make handoff on the build of rel-1: every view of both levels written, exit 0; mean clock arrival in the hand-off SDCs 3.753/2.413/1.671 ns (top, func, slow/typ/fast) and 1.493/0.936/0.619 ns (partition)"
so-8,61bb020,link_port,signoff-release,0.978,0.000,0.053,0,0,585108,"signoff run --release on the build of rel-1: SIGNOFF PASS, 30 checks, record 26 of 26 items compared with the figures of so-7"
lt-so-7,61bb020,link_top,signoff-release,0.125,0.000,0.102,59,0,693284,"signoff run --release on the build of rel-1: SIGNOFF PASS, 31 checks, record 26 of 26 items compared with the figures of lt-so-6"
ci-2,06b07e9,both,ci,,,,,,,"CI trial: .ci/run in a clean clone with an empty home folder, 12 steps passed, 0 failed, about 16 minutes"
ho-3,f1a2d4f,both,handoff,,,,,,,"make handoff on the build of rel-1 after the hand-off script change: the top's abstract without the TopMetal2 obstruction, since no signal wire uses that layer; every view written, exit 0"
ho-4,8720d79,both,handoff,,,,,,,"hand-off views of the rel-1 build with the top's timing model written from both levels' netlists and sign-off SPEFs: within 10 ps of flat timing on the same parasitics at a lane, fabric and AXI4-Lite input and output at slow and fast (was 83 to 92 ps off at the lane ports)"
oc-6,8720d79,both,own-checks,-0.075,-0.140,0.053,,,,"own checks on the rel-1 build with flat timing and the clock report on the sign-off's parasitics of both levels (maximum RC at slow, minimum at fast): flat setup -0.075 ns func slow into u_port3/u_tx_queue.g_class[0].stored_head_data[23] (2 endpoints), +1.737 ns shift; hold +0.053 ns fast; every other own check passes"
rel-2,bd2801e,both,make-signoff,,,,,,,"make signoff SIGNOFF_RECORD=--record in a clean clone with an empty build folder, the partition's views from the sign-off's parasitics and the own checks' flat timing on them: SIGNOFF PASS on link_port (so-9) and link_top (lt-so-8), own checks pass (oc-7), in 50 minutes; figures recorded"
so-9,bd2801e,link_port,signoff,0.978,0.000,0.053,0,0,585108,"run rel-2: SIGNOFF PASS, 29 checks; the partition's layout is that of so-7"
lt-so-8,bd2801e,link_top,signoff,0.197,0.000,0.102,31,0,697067,"run rel-2: SIGNOFF PASS, 30 checks; built against partition views at the sign-off's maximum and minimum RC; shift setup +1.940 ns, IR 0.53%, 165.8 mW, 21,135 cells at synthesis"
oc-7,bd2801e,both,own-checks,0.201,0.000,0.053,,,,"run rel-2, flat timing and clock report on the sign-off's parasitics of both levels: flat met in every mode and corner (func +0.201 ns slow, hold +0.053 ns fast); core skew 0.436 ns slow and 0.202 ns fast, insertion 3.815 ns, clk_axi registers at up to 4.571 ns (offset 0.881 ns); hold buffers 0.45% and 5.05%; scan shift through chains of 4,114 to 4,119; four-state, TM2.bR, outline and every bad case as required"
ho-5,f636906,both,handoff,,,,,,,"make handoff on the build of rel-2: every view of both levels written, exit 0; mean clock arrival in the hand-off SDCs 3.704/2.359/1.614 ns (top, func, slow/typ/fast) and 1.493/0.936/0.619 ns (partition); the top's model from both netlists with the sign-off SPEFs, TopMetal2 left to the supply pins"
so-10,f636906,link_port,signoff-release,0.978,0.000,0.053,0,0,585108,"signoff run --release on the build of rel-2: SIGNOFF PASS, 30 checks, record 26 of 26 items compared with so-9's figures"
lt-so-9,f636906,link_top,signoff-release,0.197,0.000,0.102,31,0,697067,"signoff run --release on the build of rel-2: SIGNOFF PASS, 31 checks, record 26 of 26 items compared with lt-so-8's figures"
ci-3,7ea7c30,both,ci,,,,,,,"CI trial: .ci/run in a clean clone with an empty home folder, 12 steps passed, 0 failed, about 23 minutes beside the release bars"
oc-8,e5783b5,both,flat-timing,0.120,0.000,,,,,"first route of the top with the port stages and placement regions (RTL 3cbd796), partition as in rel-2 (budgets 3.75 ns each way); slow func on the sign-off's parasitics of both levels; worst top share per north-edge group: rx_data 2.80, rx_header 3.47, rx_valid 4.74, rx_pending 4.59, tx_credit 0.73, status_data 5.14, tx_data 2.24, tx_header 2.30, tx_valid 1.99, rx_grant 4.17, cfg 2.11, status_select 1.48, rst_n 2.55 ns; worst setup path lookup stage into u_stage3.tx_data"
oc-9,9565055,both,flat-timing,0.507,0.000,0.008,,,,"working tree: the first per-group budgets (0.5 ns margin over oc-8), the partition's lane inputs holding 0.3 ns more and the top's lane buffers held at their ports; partition and top rebuilt; flat met in every mode and corner (func hold +0.024 fast, shift and capture +0.008 fast); share verdict FAIL on rx_data at u_port0, 3.550 ns over 3.50; worst shares: rx_data 3.55, rx_header 3.35, rx_valid 4.72, rx_pending 4.70, tx_credit 0.91, status_data 5.00, tx_data 1.28, tx_header 1.96, tx_valid 2.03, rx_grant 2.36, cfg 2.59, status_select 1.22, rst_n 2.67 ns; budgets then set at 0.75 ns over the worse of oc-8 and oc-9 (049fd0e)"
lt-ant-10,56fd445,link_top,antenna,,,,,,,"sign-off's antenna check of the top routed with the blanket of 2,769 script diodes and 43 from the router on the banded floorplan: FAIL on one net (u_port0/scan_in[7], ratio 374.71 on Metal4); runs/link_top_antenna.rst"
lt-ant-13,77d0c12,link_top,antenna,,,,,,,"router-only diodes with the partition's gate areas restated for every layer, both post-route repairs: 4 script and 112 router diodes, sign-off's antenna check passes on the routed, the func-repaired and the final database; lt-ant-11 (without the restated areas) failed on scan_in[7] of every port; runs/link_top_antenna.rst"
rel-3,049fd0e,both,make-signoff,,,,,,,"make signoff SIGNOFF_RECORD=--record in a clean clone with an empty build folder, the port stages, placement regions and per-group north-edge budgets: SIGNOFF PASS on link_port (so-11) and link_top (lt-so-10), own checks pass with the north-edge share verdict (oc-10), in 45 minutes on 15 cores; a first attempt of the same command stopped after 35 minutes when the disk filled (no check failed); figures recorded"
so-11,049fd0e,link_port,signoff,0.540,0.000,0.080,,0,582649,"run rel-3: SIGNOFF PASS, 29 checks; north-edge budgets per group, lane inputs held 0.3 ns beyond the minimum; IR 0.028%, 29.6 mW, 17,013 cells at synthesis, 53.5% utilization"
lt-so-10,049fd0e,link_top,signoff,0.314,0.000,0.093,,0,754014,"run rel-3: SIGNOFF PASS, 30 checks; shift and capture setup +0.303 ns slow; IR 0.25%, 160.3 mW, 22,116 cells at synthesis; 68 antenna diodes (4 by script, 64 by the router), router-only with the partition's gate areas restated"
oc-10,049fd0e,both,own-checks,0.314,0.000,0.026,,,,"run rel-3, flat timing on the sign-off's parasitics of both levels: met in every mode and corner (func +0.314 slow and hold +0.042 fast, shift and capture setup +0.166 slow and hold +0.026 fast); every north-edge share within its budget (closest rx_header at u_port0, 4.136 of 4.25 ns), bad_north_share fails as it must; core skew 0.623 ns slow and 0.323 ns fast, insertion 4.058 ns, clk_axi registers +0.499 ns from the core mean; hold buffers 0.67% and 4.04%; scan shift through chains of 4,242 to 4,247; four-state, TM2.bR, outline and every bad case as required"
fl-1,049fd0e,both,bench,,,,,,,"make -C tb fabric-latency in the clone of rel-3: lane to fabric 10 (requests) and 14 (responses) cycles at the top's pins, last lane word to rx_valid 8 and 12 at the partition's pins, partition to fabric 2 cycles for both classes"
so-12,049fd0e,link_port,signoff-release,0.540,0.000,0.080,,0,582649,"signoff run --release on the build of rel-3: SIGNOFF PASS, 30 checks, record 29 of 29 items compared with so-11's figures"
lt-so-11,049fd0e,link_top,signoff-release,0.314,0.000,0.093,,0,754014,"signoff run --release on the build of rel-3: SIGNOFF PASS, 31 checks, record 29 of 29 items compared with lt-so-10's figures"
ho-6,049fd0e,both,handoff,,,,,,,"make handoff on the build of rel-3 (the clone carrying rel-3's recorded figures): every view of both levels written, exit 0, 1.5 minutes; mean clock arrival in the func hand-off SDCs, early and late: partition 1.347/1.489 ns slow, 0.600/0.663 ns fast; top 3.638/4.021 ns slow, 1.612/1.781 ns fast"
ci-4,6f33711,both,ci,,,,,,,"CI trial: .ci/run in a clean clone with an empty home folder, 13 steps passed (the partition-to-fabric latency among them), 0 failed, 17 minutes"
lt-xdrc-1,049fd0e,link_top,drc-extra,,,,,,,"sign-off --only drc with a copy of the top's configuration setting extra_rules = true, on the working folder's final top whose DEF equals rel-3's, partitions checked inside: front-end and well decks clean; back-end deck 2,048 metal1_pin_Offgrid markers, all inside the four ledger SRAMs (the kit's GDS has 385 such shapes in the one-port and 314 in the two-port SRAM by itself); the extra rules' flat run killed out of memory at 22 GB, no result"
lt-xdrc-2,049fd0e,link_top,drc-extra,,,,,,,"the kit's sg13g2_maximal.drc in KLayout's hierarchical mode on lt-so-10's checked GDS (partitions as black boxes): not ended after 1 h 48 min, stopped with the session, no result"
lt-xdrc-3,049fd0e,link_top,drc-extra,,,,,,,"as lt-xdrc-2 on the assembled GDS of lt-xdrc-1 (partitions and SRAMs inside): not ended after 1 h 25 min, stopped with the session, no result"
pw-1,049fd0e,both,power-breakdown,,,,,,,"make -f scripts/checks.mk power-breakdowns (scripts/power_breakdown.tcl) on the sign-off output of rel-3: partition 29.599 mW, equal to sign-off's power_mw (registers that load 6.33, that hold 5.87, gated 6.04, clock tree 5.33, clock gates 0.05, combinational 3.12, SRAM 2.87), 4,732 of 6,572 registers gated (72.0%), registers hold at 82.4% of their clock edges; top's own cells 41.945 mW, equal to power_mw 160.340 less macro_power_mw 118.396 (load 0.38, hold 10.49 of which the route table 8.79, gated 11.85, clock tree 11.68, clock gates 0.07, combinational 7.48), 5,775 of 7,707 gated (74.9%), 87.0% of edges held; power-breakdown-case stops on a power table cut mid-line as it must"
mp-3,049fd0e,both,mode-power,,,,,,,"make mode-power MODE_POWER_BUILD=rel-3 build at 8250eeb (scripts/mode_power.tcl in sta on the final netlists and typical SPEF, gate-level simulations of its own): link_port idle 15.382 mW and shift at 25 MHz 20.703 mW, link_top idle 79.613 mW and shift 113.134 mW (partitions flat from their own simulation), 99.72% and 99.79% of cell pins annotated; mode-power-check gives 29.598 mW against sign-off's 29.599 mW on the workload; shift below the workload at both levels, so no IR drop at shift power"
rel-4,0be7fd2,both,release,0.367,0.000,0.101,,,,"make signoff SIGNOFF_RECORD=--record from an empty build folder: link_port SIGNOFF PASS (29), link_top SIGNOFF FAIL on electrical/port_buffers only (the shift post-route repair left each scan_out AND gate on its pin); fixed by a buffer beside each pin at bd4c4dc"
rel-5,bd4c4dc,both,release,0.343,0.000,0.054,,0,,"release 1.2: make signoff SIGNOFF_RECORD=--record from an empty build folder, 45 minutes on 15 cores; SIGNOFF PASS link_port (so-13, 29 checks) and link_top (lt-so-12, 30 checks) with the locked limits and the power goals; own checks oc-11 pass; power reports pw-2 and mp-4"
so-13,bd4c4dc,link_port,signoff,0.480,,0.054,,0,611090,"release 1.2 in rel-5: SIGNOFF PASS, 29 checks; power 19.18 mW (goal 22.0), sequential 9.32, clock 3.53, SRAM 2.87 mW; skew 0.185 ns; mutants 29/30 and 19/20; coverage 99.8/98.1%"
lt-so-12,bd4c4dc,link_top,signoff,0.367,,0.101,,0,775141,"release 1.2 in rel-5: SIGNOFF PASS, 30 checks; power 103.68 mW (goal 120.0), of it 76.71 mW the four partitions at 19.18 mW each and 26.97 mW the top's own cells; IR 0.35%; 151 antenna diodes; mutants 28/30 and 17/20; coverage 99.8/98.6%"
oc-11,bd4c4dc,both,own-checks,0.343,0.000,0.043,,,,"own checks of rel-5: flat timing in every mode and corner (func +0.343 slow, shift/capture +2.280 slow, hold +0.054 func fast, +0.043 shift fast); every north-edge share 0.5 ns inside its budget (closest tx_credit_* u_port2 0.94 of 1.75, rx_header u_port0 2.87 of 4.25); core skew 0.529 slow / 0.274 fast, insertion 4.352, clk_axi 5.038 ns; hold buffers 4.71% / 4.78%; scan chains 4,246-4,251; bad cases fail as they must"
pw-2,bd4c4dc,both,power-breakdown,,,,,,,"make power-reports in rel-5: partition 19.176 mW (load 2.36, hold 1.90, gated 5.06, clock tree 3.40, gates 0.13, combinational 3.46, SRAM 2.87), 5,951 of 6,583 registers gated (90.4%), 77.7% of edges held; top's own 26.970 mW (gated 10.84, clock tree 7.31, combinational 7.81, route table 0.08), 7,527 of 7,711 gated (97.6%), 64.6% of edges held"
mp-4,bd4c4dc,both,mode-power,,,,,,,"make mode-power in rel-5: link_port idle 7.463 mW, shift 21.334 mW; link_top idle 34.507 mW, shift 117.037 mW; 99.74% and 99.81% of pins annotated; mode-power-check 19.176 mW against sign-off's 19.176; shift exceeds the workload at both levels, static drop at shift power not computed (scaled estimate in the integration notes)"
lt-xdrc-4,049fd0e,link_top,drc-extra,,,,,,,"the top's configuration with extra_rules = true, --only drc, in rel-3's build (partitions black boxes by their passing sign-off): front, back and well decks and four of six extra parts 0 markers; two extra parts not ended after 2 h 48 min, stopped for the release run; no verdict"
so-14,bd4c4dc,link_port,release,,,,,,,"signoff run --release on rel-5's build: SIGNOFF PASS, 30 checks, record 29/29"
lt-so-13,bd4c4dc,link_top,release,,,,,,,"signoff run --release on rel-5's build: SIGNOFF PASS, 31 checks, record 29/29"
ho-7,bd4c4dc,both,handoff,,,,,,,"make handoff on rel-5's build: every view of both levels written, exit 0"
lt-xdrc-5,0be7fd2,link_top,drc-extra,,,,,,,"extra_rules = true, --only drc, in rel-4's build (partitions black boxes): front, back and well decks 0 markers; the extra deck not ended after 1 h 30 min at 02:10; no verdict"
lt-xdrc-6,bd4c4dc,link_top,drc-extra,,,,,,,"extra_rules = true, --only drc, in the release build of rel-5 (partitions black boxes), started beside the release bars: front and well decks 0 markers; back-end and extra decks not ended at 02:10; no verdict"
ci-5,4a2ba97,both,ci,,,,,,,"CI trial: .ci/run in a clean clone with an empty home: 13 steps pass (lock, design, bench, coverage and mutants of both levels, partition-to-fabric latency, partition placement with its checks and equivalence, floorplan checks and cases, early sign-off of both levels)"
mp-5,bd4c4dc,both,power,,,,,,,"static drop at scan shift power on rel-5's final layouts (make shift-ir, trial): link_port VDD 0.293 mV (0.024%), VSS 0.367 mV (0.031%) at 21.334 mW; link_top VDD 0.838 mV (0.070%), VSS 0.790 mV (0.066%) at 117.037 mW, partitions as macros; shift-ir-check reproduces sign-off's workload drop of link_port; runs/mode_power.rst"
lp-spare-1,32802f4,link_port,final,0.380,0.000,0.082,,,624703,"partition flow with 45 spare clusters (765 cells, 12,247 um2, 2.01% of cell area), flow's routed timing func slow / fast; spares-check: farthest cell 141.1 um from a cluster (limit 150); structure check passes (an earlier build at 05357a6 left the spare flip-flops' clock pins open, which structure and the spare check then failed)"
lp-so-t1,32802f4,link_port,signoff-partial,0.445,,0.058,,,,"signoff --only slack,electrical,clocks on lp-spare-1's layout: all pass; equiv, rtl, crossings and size pass on the same layout (--only, lp13.logic)"
lp-meco-1,00701ec,link_port,metal-eco,0.456,,0.100,,0,,"trial of the 1.3.1 partition patch on lp-spare-1's predecessor layout (05357a6): 4 spare gates of one cluster, 11 nets routed again, 0 router and antenna violations, every instance unmoved; eqcheck proves the patched netlist equal to the 1.3.1 RTL, and the unpatched one is not; flow's routed timing unchanged"
tb-13-1,44500e0,both,bench,,,,,,,"bench of release 1.3 on the 1.3 RTL: 12 runs pass in 10.3 s; new cases for the survivors of rel-5 each fail on their hand-made mutant copy (partition 8, 90; top 21, 90, 91) and the status sample case on the read_hold copy; top 3 and 97 argued equivalent (tb/README.rst)"
tb-131-1,4947ead,both,bench,,,,,,,"bench of release 1.3.1: 12 runs pass on the 1.3.1 RTL in 11.3 s; the replay-in-progress, FULL and METAL cases fail on the 1.3 RTL"
lt-meco-0,c91390b,link_top,metal-eco-logic,,,,,,,"the 1.3.1 top patch applied by hand to the synthesized 1.3 netlist (AOI21 and inverter before read_hold[16], bit 0 of the metal revision moved to its high tie cell): eqcheck EQUIVALENT to the 1.3.1 RTL (control_rule off, registers unset by a reset chosen after it, both needed for the top's several clocks), the unpatched netlist NOT-EQUIVALENT; no layout yet"
lt-xdrc-7,bd4c4dc,link_top,drc-extra,,,,,,,"extra_rules = true, --only drc, -j 6, in rel-5's release build (partitions black boxes), on an otherwise idle machine from 03:41: front-end, back-end, wells and extra parts 0, 1, 2, 3 and 5 ended with 0 markers (part 0, 179 rules, at 08:25); part 4 (LU.c, LU.c1) not ended after 5 hours and stopped at 08:41; runs/release.rst"
lt-place-13,c91390b,link_top,place,,,,,,,"top through global placement at the head (release 1.3.1's RTL) with spares: 56 clusters, 952 cells, 15,241 um2, 2.28% of the placed cell area, spares-check farthest cell 160.1 um (north strip, limit 250) and 314.7 um (lane row, limit 330); the metal revision's 4 tie pairs kept and side by side only after two fixes found here (the flow's tie repair replaced the tie cells, and its netlist reading dropped the open ones), run in the working tree with those fixes before they were committed as 8098229, its placement inputs those of c91390b; no later stage run"
ci-6,5e84c6e,both,ci,,,,,,,"CI trial in a clean clone with an empty home at the head before the placement check's fix (release 1.3.1's RTL, history since reordered; same RTL and bench as ecb9fb1): 12 steps pass, place_check_link_port fails on the spare flip-flops' tied clock pins (fixed in ad66476); mutants partition 30/30 and 20/20, top 29/30 and 19/20 (survivors 3 and 97); 15.5 minutes"
ci-7,ecb9fb1,both,ci,,,,,,,"CI trial in a clean clone with an empty home at ecb9fb1 (release 1.3.1's RTL and bench, spares, placement check fix): 13 steps pass in 17.5 minutes"
rel-6,ad66476,both,release,,,,1498,,,"release attempt for 1.3 at ad66476 from an empty build folder: the partition signed off (SIGNOFF PASS, 29 checks, setup +0.445 ns, hold +0.058 ns); the top stopped in its clock tree stage, since the partition's clock view gave a mean clock arrival of -inf over the spare flip-flops, which have no clock (fixed in 9e443e2); resumed in the same folder at 9e443e2, the top's global routing ended with an overflow of 1,498 at the south edge (lane row at u_port1 and u_port2, spare clusters 50 to 53 beside 213 delay cells that the repair after the tree put on lane outputs) and stopped"
lt-grt-14,429ae0d,link_top,route,,,,19,0,,"the top at 9e443e2 with the lane nets held out of the repair after the tree (429ae0d's files) in rel-6's folder: global routing overflow 19, lanes 0.22 to 0.26 ns of hold in and out after the split with no delay cell, routed with 0 antenna violations; its final DEF and GDS equal rel-7's by checksum"
rel-7,429ae0d,both,release,-0.152,-0.252,-0.023,,,,"release attempt for 1.3 at 429ae0d from an empty build folder, 43 minutes: link_port SIGNOFF PASS (29 checks, setup +0.445, hold +0.058); link_top SIGNOFF FAIL on gatesim alone (22 of 24: workload and random_order on the synthesized netlist from random start 2, a partition's discard counter read 96737733, since no reset edge reached a gated counter in the two-state run); own checks failed flat timing (setup -0.152 ns at two clock gates from fab_out_rsp_ready through a 0.641 ns hold cell, hold -0.007 func and -0.023 shift at the fast corner) and the clock report (core skew 1.381 ns: u_stage1.config_load at 4.977 ns behind a chain of seven buffers of the top's tree, 1,165 ps of skew at the tree stage, 16 to 22 cells deep)"
base-1,429ae0d,both,base,,,,,,,"make base BASE_COMMIT=429ae0d in the main build folder: release 429ae0d's files rebuilt from git archive through the top's repairs; DEF and GDS checksums of both levels equal those of rel-7"
lp-meco-2,8f44dac,link_port,metal-eco,,,,,0,,"1.3.1 partition patch on rel-7's partition (the 1.3 layout of 429ae0d): 4 spare gates of cluster 41, 11 nets routed again, 0 router and antenna violations; sign-off equiv PASS against the 1.3.1 RTL, frozen PASS (base_layers, placement, pins, outline 0 changes; cells added, removed, resized, moved 0, nets rerouted 13)"
lt-meco-1,8f44dac,link_top,metal-eco,,,,,0,,"1.3.1 top patch on rel-7's top: first as an AOI21 and inverter over pool_full, which the routed netlist holds only in the low sense, so the net search failed; then an inverter and OAI21 over the low-sense signals, where a read mux term matched the POOL_USED decode on 2,048 random words and sign-off's equiv failed read_hold[16]; with 65,536 words the decode's own net was found: 2 spare gates of cluster 33, 9 nets routed again, 0 violations, equiv PASS against the 1.3.1 RTL and frozen PASS"
lt-gs-1,f0f14f3,link_top,gatesim,,,,,,,"rel-7's synthesized and final top with the bench's power-on through test_mode: sign-off bench 15/15 and gatesim 24/24 pass (both failing runs of rel-7 among them)"
lt-cts-15,3bbf0f3,link_top,cts,,,,,,,"the top's tree stage on rel-7's placement with three settings of the register tap's tree: clusters of 12 at 200 um: 15 to 22 deep, 1,581 ps of skew; clusters of 8 at 300 um: 13 to 18 deep, 515 ps, top registers at 4.066 ns, clk_axi 5.019 ns; at 400 um: 10 to 16 deep, 465 ps, but the divider register at 4.305 ns against an aim of 3.532 ns, which stops the flow"
lt-trial-16,3bbf0f3,link_top,own-checks,0.124,0.000,-0.038,11,,,"top with the tree at 300 um through its post-route repairs, on rel-7's partition: top sign-off slack, electrical and clocks pass (setup +0.237, hold +0.102); flat setup +0.124 ns, hold -0.022 ns func and -0.038 ns shift at the fast corner on fab_out data outputs; clock report passes: core skew 0.682 ns, insertion 3.945 ns, clk_axi 4.415 ns; partitions' registers 0.30 ns after the top's mean"
lt-trial-17,3bbf0f3,link_top,own-checks,-0.256,-0.682,-0.043,,,,"as lt-trial-16 with the partitions aimed 0.40 ns before the tree stage's estimate of the top's mean: the lane split at global routing put the clock pins back within 0.02 ns of lt-trial-16's and flat setup fell to -0.256 ns at the top's clock gates; not kept"
lt-trial-18,87bfbbe,link_top,own-checks,0.124,0.000,-0.060,,,,"as lt-trial-16 with the post-route repair's fabric output hold margin, whose sign was wrong (minimum output delay +0.15 ns eases hold): the repair found nothing and flat hold fell to -0.046 ns func, -0.060 ns shift"
lt-trial-19,5555e34,link_top,own-checks,0.124,0.000,0.058,,,,"as lt-trial-16 with the fabric outputs' hold repaired to 0.20 ns more than asked: flat timing passes in every mode and corner (setup +0.124 ns slow func, hold +0.058 ns fast), clock report passes (skew 0.682 ns, insertion 3.945 ns, clk_axi 4.415 ns), hold buffers 6.02% of the top's cell area; its final DEF and GDS equal rel-9's by checksum"
rel-8,87bfbbe,both,release,,,,,,,"release attempt for 1.3 at 87bfbbe, stopped by hand after 20 minutes when lt-trial-18 showed the fabric outputs' hold margin with the wrong sign"
rel-9,5555e34,both,release,0.124,0.000,0.058,,0,,"release attempt for 1.3 at 5555e34 from an empty build folder: SIGNOFF PASS link_port (29 checks) and link_top (30 checks), own checks PASS (flat setup +0.124 ns, hold +0.058 ns, core skew 0.682 ns), then the power reports stopped in the power breakdown ('not enough arguments for all format specifiers': the spare class had no heading); its final DEF and GDS checksums are runs/base_1.3.sums"
rel-10,3dc75df,both,release,-0.200,-0.216,0.058,,0,,"release attempt for 1.3.1 at 3dc75df (base 5555e34): the base rebuilt equal to its record, both patches applied; link_port SIGNOFF PASS (30 checks, frozen: base layers, placement, pins and outline 0 changes, 13 nets rerouted; equiv against the 1.3.1 RTL); the top's lock, design, size, structure, equiv, bench, crossings, coverage, antenna, placement and frozen passed before it was stopped, since flat timing failed setup by 0.200 ns at u_credit_pool.used[9]: the patch had wired the pool comparator's net to the register file's cluster (0.31 pF, 1.97 ns slew)"
lt-meco-2,9ce81ea,link_top,metal-eco,0.238,,0.102,,0,,"the top patch with a spare buffer beside the pool comparator (spare_19_buf_4_8, 67 um from it) on rel-10's base: 3 spare gates, 11 nets routed again, 0 violations; flat timing as release 1.3 (setup +0.124 ns, hold +0.058 ns), clock report passes; sign-off equiv, frozen (cells added 1, removed, resized and moved 0, nets rerouted 11, every item 0 changes) and slack (+0.238, +0.102 ns) pass"
rel-11,0d1cacb,both,release,0.124,0.000,0.058,,0,,"release 1.3: make signoff SIGNOFF_RECORD=--record from an empty build folder, 54 minutes on 15 cores with another release run beside it from the start; SIGNOFF PASS link_port (so-15, 29 checks) and link_top (lt-so-14, 30 checks); own checks PASS (oc-12); power reports written (pw-3, mp-6); the final DEF and GDS of both levels equal runs/base_1.3.sums"
so-15,0d1cacb,link_port,signoff,0.445,,0.058,,0,620452,"release 1.3 in rel-11: SIGNOFF PASS, 29 checks; power 19.10 mW; IR 0.033%; mutants 30/30 and 20/20; coverage 99.8/98.1%; 16,865 cells at synthesis; 45 spare clusters, 2.01% of cell area, farthest cell 141.1 um"
lt-so-14,0d1cacb,link_top,signoff,0.238,,0.102,,0,794428,"release 1.3 in rel-11: SIGNOFF PASS, 30 checks; power 103.05 mW, 26.64 mW of it in the top's cells; IR 0.23%; mutants 29/30 (survivor 20, route table group 8) and 19/20 (survivor 97); coverage 99.8/98.6%; 22,288 cells at synthesis"
oc-12,0d1cacb,both,own-checks,0.124,0.000,0.058,,,,"own checks of rel-11: flat timing in every mode and corner (func setup +0.124 slow, hold +0.058 fast; shift and capture +2.436 slow, +0.058 fast); every north-edge share 0.5 ns inside its budget, the closest tx_credit_* at u_port0 (0.964 of 1.75 ns); core skew 0.682 ns, insertion 3.945 ns, clk_axi 4.415 ns; hold buffers 4.30% and 6.02%; scan chains of 4,246 to 4,251 registers; spares at both levels (partition 141.1 um of 150; top 159.6 um of 250 in the strip, 314.7 um in the lane row)"
pw-3,0d1cacb,both,power-breakdown,,,,,,,"power breakdown in rel-11: top 103.045 mW with its partitions, 26.641 mW of it in the top's own cells, spare cells 0.000 mW"
mp-6,0d1cacb,both,mode-power,,,,,,,"make mode-power and make shift-ir in rel-11: link_port idle 7.436 mW, shift 21.216 mW; link_top idle 34.303 mW, shift 116.312 mW; static drop at shift power: link_port VDD 0.330 mV (0.0275%), VSS 0.352 mV (0.0293%); link_top VDD 0.828 mV (0.0690%), VSS 0.896 mV (0.0747%); bad cases fail"
rel-12,9ce81ea,both,release,0.124,0.000,0.058,,0,,"release attempt for 1.3.1 at 9ce81ea from an empty build folder, beside rel-11: the base of 0d1cacb rebuilt equal to runs/base_1.3.sums, both patches applied; SIGNOFF PASS link_port (30 checks) and link_top (31 checks, frozen and equiv among them); own checks PASS but the region script's bad case (no top floorplan in a metal release's build) and the spare check (the seven spare gates used by the patches failed as not tied), so make signoff ended non-zero before its power reports; the power reports, make handoff (70 s) and make integration-tables ran on its build afterwards as trials"
spares-case-1,8b3dfe4,link_port,spares-check,,,,,,,"the spare check with a patch's log on rel-12's builds: passes on the patched layouts (540 gates and flip-flops, 4 used, 536 left; top 672, 3 used, 669 left); fails on the base layout with the same log (used gates still tied low, outputs open) and on a missing log, as it must"
so-17,0d1cacb,link_port,release-bars,0.445,,0.058,,0,,"signoff run --release on rel-11's build (release 1.3) with the figures that rel-11 recorded: SIGNOFF PASS, 30 checks, the record compared"
lt-so-16,0d1cacb,link_top,release-bars,0.238,,0.102,,0,,"signoff run --release on rel-11's build (release 1.3): SIGNOFF PASS, 31 checks, the record compared"
rel-13,8b3dfe4,both,release,0.124,0.000,0.058,,0,,"release 1.3.1: make signoff SIGNOFF_RECORD=--record from an empty build folder, 65 minutes on 15 cores: release 1.3's base rebuilt from 0d1cacb equal to runs/base_1.3.sums, both metal patches (partition 4 spare gates of cluster 41, top 3 of clusters 19 and 33); SIGNOFF PASS link_port (so-16, 30 checks) and link_top (lt-so-15, 31 checks), frozen and equiv among them; own checks PASS (oc-13); power reports (pw-4, mp-7); make signoff exit 0"
so-16,8b3dfe4,link_port,signoff,0.445,,0.058,,0,620452,"release 1.3.1 in rel-13: SIGNOFF PASS, 30 checks; frozen: base layers, placement, pins, outline 0 changes, cells added/removed/resized/moved 0/0/0/0, nets rerouted 13; equiv against the 1.3.1 RTL; power 19.10 mW; IR 0.033%; mutants 30/30 and 20/20; coverage 99.8/98.1%; 16,809 cells at synthesis"
lt-so-15,8b3dfe4,link_top,signoff,0.238,,0.102,,0,794428,"release 1.3.1 in rel-13: SIGNOFF PASS, 31 checks; frozen: 0 changes in every item, cells added 1 (the DEFs and netlists hold the same instances), nets rerouted 11; equiv against the 1.3.1 RTL; power 103.05 mW; IR 0.23%; mutants 29/30 and 18/20 (survivors 3, 97, 100, argued equivalent in function); coverage 99.8/98.6%; 22,254 cells at synthesis"
oc-13,8b3dfe4,both,own-checks,0.124,0.000,0.058,,,,"own checks of rel-13: flat timing as oc-12 (func setup +0.124 slow, hold +0.058 fast; shift and capture +2.436, +0.058); north-edge shares as oc-12; core skew 0.682 ns, insertion 3.945 ns, clk_axi 4.415 ns; hold buffers 4.30% and 6.02%; scan chains; spare check with the patches' logs: partition 540 gates and flip-flops, 4 used, 536 left, farthest cell 141.1 um; top 672, 3 used, 669 left, 159.6 um in the strip, 314.7 um in the lane row; the region script's case on the rebuilt base's floorplan"
pw-4,8b3dfe4,both,power-breakdown,,,,,,,"power breakdown in rel-13: partition 19.103 mW, 5,951 of 6,583 registers gated, 77.7% of edges held; top 103.053 mW with its partitions, 26.642 mW in its own cells, 7,527 of 7,711 gated, 64.6% held"
mp-7,8b3dfe4,both,mode-power,,,,,,,"make mode-power and make shift-ir in rel-13: link_port idle 7.436 mW, shift 21.221 mW; link_top idle 34.307 mW, shift 116.333 mW; static drop at shift power: link_port VDD 0.330 mV (0.0275%), VSS 0.352 mV (0.0293%); link_top VDD 0.828 mV (0.0690%), VSS 0.896 mV (0.0747%); bad cases fail"
ho-8,8b3dfe4,both,handoff,,,,,,,"make handoff on rel-13's build: every view of both levels written, exit 0, 90 s"
it-1,8b3dfe4,both,integration-tables,,,,,,,"make integration-tables on rel-13's build with runs rel-13, oc-13, so-16, lt-so-15, ho-8, mp-7, pw-4: 12 tables written into doc/integration; integration-tables-case fails on a cut flat timing report and on a missing abstract, as it must"
ci-8,6b22cc1,both,ci,,,,,,,"CI trial in a clean clone with an empty home at 6b22cc1: 11 of 13 steps pass; synth_link_top and early_link_top fail, since with base.mk naming release 1.3 the top's synthesis asked the metal flow for the partition's layout (fixed in 570edea)"
ci-9,570edea,both,ci,,,,,,,"CI trial in a clean clone with an empty home at 570edea: 13 steps pass in 17.2 minutes"
