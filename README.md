# Qena-LNK

Qena-LNK is the four-port deterministic backplane link controller of a
multiprocessor bridge chip, built in IHP SG13G2 for 133 MHz at the slow corner
(1.08 V, 125 C). Each port terminates a four-lane link of 16 bits per lane per
cycle: lane deskew, 64-byte slots with a compact header and CRC-32, go-back-N
replay from two 256x32 SRAMs, and a credit ledger in a third. The port is one
hardened partition, `link_port`, placed four times (`u_port0` to `u_port3`,
port 0 westmost) along the south edge of the top, `link_top`. The top merges
the ports onto the fabric's request and response channels and holds the route
table, the shared credit pool and the AXI4-Lite registers.

![The assembled top (run rel-15, release 1.4): the four partitions (green) along the south edge with the lane buffer row below them, the top's logic in the north strip (grey) with each port's stage in a band over its partition and the pair merges above them (placement regions, dark grey), its clock tree (magenta) and the clock trunk and spine (yellow); the spare clusters are the small isolated groups of cells in the strip](doc/images/link_top.png)

The design is **signed off** at release 1.4, commit 227ddba, the 150 MHz
grade with the dispatch's request queues, and again at commit 3c04ac0, whose
bench adds a case for the fabric output stages across a core reset. Releases 1.3.1 (commit 8b3dfe4) and
1.3 (commit 0d1cacb) stay signed off at their commits. Release 1.4's first
sign-off, at commit 34e004b (run `rel-14`), is replaced: its dispatch lost
slots of the sustained workload on some link starts (below).

- **Release 1.4** (run `rel-15`, 61 minutes on 15 cores): one
  `make signoff SIGNOFF_RECORD=--record` in a clean clone with an empty
  build folder laid out both levels from the RTL and ended SIGNOFF PASS on
  `link_port` (28 checks, `so-22`) and on `link_top` (29 checks,
  `lt-so-21`), with the own checks and both levels' spare checks passing
  (`oc-17`) and the power reports written (`pw-7`, `mp-10`); make ended with
  exit 0. That clone had no copy of the locked limits beside it, so
  sign-off's lock check was not applicable there. `signoff run --release`
  on the same build, from a clone of commit 12acd5b beside the locked
  limits, compared the lock and the recorded figures and ended SIGNOFF PASS
  on `link_port` (30 checks, `so-23`) and on `link_top` (31 checks,
  `lt-so-22`).
- **Release 1.4 at 3c04ac0** (run `rel-16`, 77 minutes on 15 cores beside
  a CI run): the same `make signoff SIGNOFF_RECORD=--record` in a clean
  clone with an empty build folder, on the RTL and layout scripts of 227ddba
  with the output stage case in the bench's core_reset run
  (`tb/README.rst`, Output stages across a core reset). SIGNOFF PASS on
  `link_port` (28 checks, `so-24`) and `link_top` (29 checks, `lt-so-23`),
  own checks and spare checks PASS (`oc-18`), power reports written
  (`pw-8`, `mp-11`), exit 0. The recorded figures came out the same as
  rel-15's, and so did every layout, timing, power and own-check figure of
  the table below. Its build was lost with its machine before `signoff run
  --release` had ended on it, so the same command ran again at 3c04ac0
  (run `rel-17`, 63 minutes on 15 cores, exit 0; SIGNOFF PASS `so-25`,
  `lt-so-24`, own checks `oc-19`, power `pw-9`, `mp-12`) and gave every
  figure and mutant verdict of rel-16. `signoff run --release` on that
  build, from a clone of 3c04ac0 beside the locked limits, compared the
  lock and the recorded figures and ended SIGNOFF PASS on `link_port` (30
  checks, `so-26`) and `link_top` (31 checks, `lt-so-25`).
- **Release 1.4 at 34e004b** (run `rel-14`, 49 minutes): SIGNOFF PASS on
  both levels (`so-20`, `lt-so-19`; `so-21`, `lt-so-20` with the lock),
  with the top's lane-row spare check failing. Its RTL has no request
  queues in the dispatch.
- **Release 1.3.1** (run `rel-13`, 65 minutes): release 1.3's base layers
  rebuilt from commit 0d1cacb and held to their checksums, and the function
  changed in metal alone; SIGNOFF PASS on `link_port` (30 checks, `so-16`)
  and `link_top` (31 checks, `lt-so-15`).
- **Release 1.3** (run `rel-11`, 54 minutes): SIGNOFF PASS on `link_port`
  (29 checks, `so-15`) and `link_top` (30 checks, `lt-so-14`).

`runs/release.rst` records the release runs, the attempts before them and
what each fixed. Releases 1.4, 1.3.1, 1.3, 1.2 (bd4c4dc, run `rel-5`), 1.1
(049fd0e, `rel-3`) and 1.0 (8acd430, `rel-1` at 83d5601) stay buildable from
their commits. The commits after 227ddba add the recorded figures, pictures,
run records and documents, and the output stage case of the bench (83f7e59)
with the specification's statement of what it checks (3c04ac0).

## Release 1.4

Release 1.4 is a 150 MHz grade of the block on new base layers of both
levels: mode `func150` (`clk_core` 6.667 ns, `clk_axi` 13.334 ns) in the
locked limits, the constraints of both levels and both sign-off
configurations, with the layout flow of both levels driven by it. The top's
port delays are computed from the period; the partition keeps one set of
port budgets in nanoseconds for `func` and `func150`
(`doc/specification.rst`, Port budgets of the partition). The register map
and every cycle at a port are as at release 1.3.1, apart from the first two
items below.

- Each port has a request queue of two entries in the top's dispatch,
  behind the lookup stage. A request for a port whose two transmit credits
  are taken moves into its queue, and the lookup stage takes the next beat,
  whatever its port; only a beat for a port whose queue is full holds up the
  beats behind it (`doc/specification.rst`, Flow control). Before, such a
  request held the lookup stage, and on some link starts one port that fell
  behind on its responses held it long enough for another port's transmit
  queue to run dry. The bench's starts case runs the sustained workload over
  80 starts from power-on with the far ends' init held 0 to 255 cycles and
  judges every port: it fails on the RTL before the queues in 21 of 21
  seeded runs (`tb-15-1`) and passes on the release RTL (`tb-15-2`, and
  `start_frame_interval_cycles` 8 in both levels' sign-off bench,
  `rel-15`). The top grows from 22,271 to 28,598 cells and from 7,703 to
  10,073 registers.
- A load response that a port takes in order as its link goes down now
  leaves on `fab_out_rsp` with its data. The ledger lets a lookup already
  asked finish when a restart begins; before, the lookup was refused, the
  response discarded and counted in status counter 6, and the load answered
  with an error by the flush. The bench's restart run puts a load response
  on the trigger's cycle and the two after it, and fails on the old ledger
  (`tb/README.rst`, Lookups at a link restart); the ledger model checks the
  same (`doc/protocol_model.rst`).
- Every register of both levels is on a scan chain, the spare flip-flops
  aside. The top's swap to scan flip-flops had left its drive-2 flip-flops
  plain: two registers at release 1.3.1 and eight in the flow before the
  fix (`runs/scan_registers.rst`). The chain check now counts every
  edge-triggered register and names any that is on no chain.
- The TopMetal2 spacing check measures every TopMetal2 shape (special
  wires, signal wires and pins) against every one wider than 5 um.
- The lane row's spare clusters are drawn in one line each and held in
  place, where legalization had scattered them; the farthest lane-row cell
  is 316.3 um from a cluster, inside the check's 330 um (rel-14: 336.2 um,
  `runs/spares_lane_row.rst`).
- The port stages' registers take their resets on nets of their own, as the
  partitions' `rst_n` does: as leaves of the top's reset tree their reset
  missed recovery in `func150` by 0.258 ns (trial `tq-1`,
  `doc/floorplan.rst`, Partition and stage reset nets). The top's routed
  repair keeps 0.05 ns of setup when it adds hold buffers.
- `REVISION` reads base 0x14 and metal 0.
- The clock plan aims the partitions' registers level with the top's on the
  routed tree, and the top's repair no longer pads the fabric outputs' hold
  (`doc/floorplan.rst`, Clock tree).

The metal release flow (`flow/metal`, `flow/link_port/metal_eco.*`,
`flow/link_top/metal_eco.*`, `scripts/eco_nets.py`, `runs/base_1.3.sums`)
stays in the tree, outside the build and CI: `flow/metal/base.mk` names no
base at release 1.4. Its patches are release 1.3.1's and run at commit
8b3dfe4, where `base.mk` names release 1.3.

## Releases 1.3 and 1.3.1

Release 1.3 puts spare cells and a metal-programmable revision into the base
layers of both levels, with the function of release 1.2:

- Spare cells: clusters of two inverters, NAND2, NOR2, AOI21, OAI21, MUX2,
  XOR2, two buffers and two of the design's scan flip-flops with reset, every
  input tied low through a tie cell, outputs open, placed on a grid by the
  layout flow after global placement (`doc/specification.rst`, Spare cells
  and metal revision, for the choice and its reason; `doc/floorplan.rst`,
  Spare cells). The flip-flops are held in reset with no clock and are on no
  scan chain.
- `REVISION` at 0x030: base-layer revision 0x13, set in the RTL, and a metal
  revision of one kept tie-cell pair a bit (`doc/interface.rst`). It reads
  0x13 and 0 at release 1.3.
- To sign it off, the flow changed where the spares met it: the top's clock
  tree builds with buffers up to 300 um apart, the repair after the tree
  leaves the lane wires to the lane split after global routing (no lane
  output has a delay cell now), and the top's post-route repair holds the
  fabric outputs' hold to 0.20 ns more than the constraints ask, since flat
  timing reads them 0.155 ns worse than the top's session. The bench's
  power-on raises `test_mode` while the resets fall, so that a two-state
  gate-level run sees the reset reach every register (`runs/release.rst`).

Release 1.3.1 changes the function in metal alone on release 1.3's base
layers: status counter 7 bit 3 reads a replay in progress, `POOL_USED` bit
16 reads the pool full, and the metal revision reads 1 (`doc/interface.rst`).
`flow/metal` rebuilds the base from its commit, checks it against its
checksums, and runs each level's patch (`flow/LEVEL/metal_eco.tcl`): the
signals it needs are found by function in the base netlist
(`scripts/eco_nets.py`), spare gates are rewired and only the touched nets
are routed again.

| release record | link_port | link_top |
|---|---|---|
| spare clusters, share of standard-cell area | 45, 2.01% | 56, 1.96% |
| spare gates and flip-flops at release 1.3 | 540 (45 x 12) | 672 (56 x 12) |
| used by release 1.3.1 | 4: NOR2, NAND2, INV, OAI21 of cluster 41 | 3: BUF of cluster 19, INV and OAI21 of cluster 33 |
| left after release 1.3.1 | 536 | 669 |
| metal revision tie cells rewired | - | bit 0, from its low to its high tie cell |
| frozen check (rel-13) | base layers, placement, pins, outline 0 changes; cells added, removed, resized, moved 0; nets rerouted 13 | base layers, placement, pins, outline 0 changes; cells added 1, removed, resized, moved 0; nets rerouted 11 |
| static drop at scan shift power (VDD, VSS) | 0.0275%, 0.0293% (share 2.0%) | 0.0690%, 0.0747% (share 1.0%) |
| time of `make signoff` | release 1.3: 54 minutes (`rel-11`) | release 1.3.1: 65 minutes, the base rebuild included (`rel-13`) |

Each cluster holds 12 gates and flip-flops, four low tie cells and one open
high tie cell. The frozen check at the top counts one cell as added although
the base and patched DEFs and netlists hold the same 498,549 instances: the
metal revision's open tie-high, which the patch connected (`runs/release.rst`).
The drop at shift power comes from the
project's own script with the shift activity on the final layouts
(`make shift-ir`, run `mp-7` in `runs/runs.csv`).

## Targets and results

Every figure comes from run `rel-15` (release 1.4, commit 227ddba) and its
sign-off and own-check runs unless the row names another. Runs `rel-16`
and `rel-17` at commit 3c04ac0, with the output stage case in the bench,
gave each figure again, the top's mutant count aside. The runs are
listed in `runs/runs.csv`; short excerpts of the reports are in
`runs/release.rst`.

| target | specification | measured | commit, run |
|---|---|---|---|
| power, partition | at most 22.0 mW on the workload (project goal of release 1.2) | 19.90 mW (rel-14: 19.45 mW) | 227ddba, so-22 |
| power, top with four partitions | at most 120.0 mW (project goal of release 1.2) | 111.87 mW, of it 32.26 mW in the top's own cells and 5.87 mW in the dispatch (rel-14: 103.86 and 26.04 mW) | 227ddba, lt-so-21, pw-7 |
| clock gating coverage | registers behind a gate, clock edges at which a register holds | partition 5,950 of 6,583 (90.4%), 77.5% of edges held; top 9,887 of 10,081 (98.1%), 63.7% held | 227ddba, pw-7 |
| idle and shift power | stated for integration | partition idle 7.71 mW, shift 21.42 mW; top idle 35.36 mW, shift 126.56 mW | 227ddba, mp-10 |
| static drop at shift power | within the rail shares (2.0% partition, 1.0% top) | partition 0.0198% (VDD), 0.0197% (VSS); top 0.0718%, 0.0783%; own script with the shift activity on the final layouts | 227ddba, mp-10 |
| clock, partition | 6.667 ns (`func150`) and 7.5 ns (`func`) at the slow corner, 40 ns shift and capture | setup +0.373 ns (`func150`), +1.206 ns (`func`), +19.09 ns (shift and capture), all slow; hold +0.073 ns (fast) | 227ddba, so-22 |
| clock, top | as the partition | setup +0.136 ns (`func150`, from a queue count through the grant to `u_stage0`'s transmit register), +0.690 ns (`func`), +17.32 ns (shift and capture), all slow; hold +0.102 ns (fast) | 227ddba, lt-so-21 |
| flat timing across both levels | setup and hold met, all modes, slow and fast | setup +0.136 ns (`func150`), +0.673 ns (`func`), +2.000 ns (shift and capture), all slow; hold +0.073 ns, fast | 227ddba, oc-17 |
| partition budgets | one set for all four instances, every north-edge share 0.5 ns inside, in `func` and `func150` | closest `status_select` at `u_port1`, 0.903 of 1.50 ns; the verdict fails on its bad cases | 227ddba, oc-17 |
| lane row | within its allowance | 0.486 ns left in `func150`, 0.152 ns in `func` | 227ddba, oc-17 |
| levels' mean clock arrivals | within 0.1 ns of the top's registers (the clock plan) | `u_port0` +0.012 ns, `u_port1` +0.006 ns, `u_port2` +0.027 ns, `u_port3` +0.042 ns | 227ddba, oc-17 |
| clock insertion | at most 5.1 ns to every flop and SRAM clock pin | up to 3.873 ns in the core domain (mean 3.727 ns), 4.723 to 4.890 ns to the `clk_axi` registers (slow, flat) | 227ddba, oc-17 |
| clock skew | at most 0.7 ns over the four instances and the top | 0.415 ns (slow), 0.188 ns (fast), every gated sink, the divider register and the 20 SRAM clock pins included | 227ddba, oc-17 |
| sustained rate | one frame per 8 cycles per port, all four | 8.00 cycles with beats offered to the ports in turn; 8 over the 80 link starts of the starts case | 227ddba, so-22 and lt-so-21 bench `workload` and `random_order +starts` |
| nack to replay | at most 11 cycles | 8 cycles | 227ddba, bench `nack_latency` |
| partition output to fabric port | at most 4 cycles | 2 cycles: the top's lane-to-fabric latency (10 and 14 cycles, in both levels' sign-off runs) less the partition's lane-to-`rx_valid` latency (8 and 12) | 227ddba, so-22, lt-so-21 |
| spare cells | about 2% of each level's cells; a cluster within about 150 um of every partition cell and 250 um of every cell of the top's north strip and lane row | partition 2.00%, farthest cell 145.3 um; top 1.52% (missed, below), farthest 160.4 um in the north strip and 316.3 um in the lane row (missed, below; the check's lane-row limit of 330 um passes) | 227ddba, oc-17 |
| utilization | 52% in each partition | 52.03% at the floorplan in the frozen 469 rows (802,680 of 1,542,779 um2), 56.1% routed (partition layout as at rel-14) | 227ddba, rel-15 |
| channels between partitions | at most 40 um | 39.68 um | 227ddba, `make top-outline` in rel-15 |
| north strip | at least 400 um | 660.24 um | 227ddba, `make top-outline` in rel-15 |
| outline | 880.00 x 1787.94 um and 3689.28 x 2459.52 um | as frozen (die-area goals pass) | 227ddba, so-22, lt-so-21 |
| hold buffers | under 8% of cell area | partition 4.47%, top 3.16% | 227ddba, oc-17 |
| static IR drop | 2.0% partition, 1.0% top, of the 3% per rail | partition 0.022% (VDD), 0.023% (VSS); top 0.35%, 0.21% | 227ddba, so-22, lt-so-21 |
| DRC, LVS, antennas | clean | clean at both levels; the kit's extra DRC rules at the top (release 1.2): 0 markers in every deck that ended, the latch-up rules LU.c and LU.c1 stopped after 5 hours without a verdict (`runs/release.rst`) | 227ddba, so-22, lt-so-21; bd4c4dc, lt-xdrc-7 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines side by side over 50 um where one is wider than 5 um | 164 TopMetal2 shapes (the 82 straps and their pin shapes, all wider than 5 um), none closer; every shape measured | 227ddba, oc-17 |
| scan | every register on a chain, every chain shifts | 8 chains of 4,543 to 4,548 registers, no mismatch; 10,073 of 10,073 top registers and 6,575 of 6,575 partition registers on the chains | 227ddba, oc-17 |
| size | partition 17,000 cells, top 15,000 | partition 16,793, top 28,598 (synthesis) | 227ddba, so-22, lt-so-21 |
| coverage | 90% of lines and branches | top 99.8% / 98.8%, partition 99.8% / 98.4% | 227ddba, so-22, lt-so-21 |
| mutants | 26 of 30 and 14 of 20 | partition 30 / 20; top 30 / 19 of 20 (97 survives, 100 proved equivalent; 0 and 4 of the draw set aside); at rel-16 and rel-17 top 29 / 19 of 20 (4 and 97 survive, 100 proved equivalent, 0 set aside) | 227ddba, so-22, lt-so-21; 3c04ac0, so-24, lt-so-23, so-25, lt-so-24, so-26, lt-so-25 |
| time of `make signoff` | - | release 1.4: 61 minutes (rel-15; 77 at 3c04ac0 beside a CI run, rel-16, and 63 there alone, rel-17; 49 at 34e004b, rel-14); release 1.3.1: 65 minutes with the rebuild of 1.3's base (rel-13); release 1.3: 54 minutes (rel-11) | rel-15, rel-16, rel-17, rel-14, rel-13, rel-11 |

Known limits and weaknesses, and the requirements missed:

- Missed: the top's lane row asks for a spare cluster within about 250 um of
  every cell. Its farthest cell, the lane buffer `output10845`, lies
  316.3 um from a cluster's centre, inside the spare check's 330 um
  (`rel-15`; rel-14: 336.2 um with the clusters scattered; release 1.3.1:
  314.7 um). Under each partition the lane row is a single row whose lane
  buffers leave gaps of 2 to 4 um, and its supply strap fills the space
  above it, so no whole cluster stands nearer the middle of a pin band
  (`runs/spares_lane_row.rst`).
- Missed: the top's spare cells are 1.52% of its standard-cell area against
  about 2% (`rel-15`; rel-14: 1.99%). The request queues added 28% to the
  top's cell area, and the grid of 48 clusters over the north strip, sized
  at release 1.3, was not enlarged for this layout.
- Flat setup at 150 MHz keeps 0.136 ns, on the path from a queue count of
  the dispatch through the grant and the beat multiplexer to `u_stage0`'s
  transmit register (27 cells), and flat hold at the fast corner 0.073 ns.
  The queues took 0.055 ns of the flat func150 margin (rel-14: +0.191 ns);
  no RTL change was made for margin (`runs/speed_grade_trial.rst` has the
  path classes of the earlier layouts). The `clk_axi` registers come
  1.095 ns after the core domain's mean, with up to 4.890 ns of insertion
  against 5.1 ns as the clock report counts it and 5.135 ns late with the
  5% derate. Power at 150 MHz is not reported: sign-off's power check runs
  the workload at 7.5 ns.
- The response input stage still serves all four ports: a response for a
  port whose two response credits are taken holds up the responses behind
  it. No run of the bench measures how often that happens.
- The sustained rate holds when the far ends, too, alternate loads and
  stores. With the kinds drawn at random in both directions a port whose far
  end sends more loads fills its queue, and the slowest port sends a new
  frame every 8.37 to 9.86 cycles (`doc-15-3`). With request beats offered
  in random port order it sends one every 8.81 to 10.27 cycles over seeds 1
  to 1000 (`doc-15-2`) and at most 10.89 over the gate-level reseeding of 1
  to 3000 (`tb-15-3`); the bench bounds it at 11.00 (9.02 in sign-off's
  bench, `rel-15`). `doc/interface.rst` states the fabric order for the full
  rate.
- The bench checks the order of requests for one port, not the round robin
  across ports; a copy of the dispatch with a fixed priority passed every
  run (`doc/design_review.rst`, Q6). Two ports of the design linked to each
  other are not a case of the repository's bench; the starts case runs the
  bench's far-end model.
- `REVISION` reads base 0x14 on both release 1.4 layouts, those of 34e004b
  and of 227ddba, so software cannot tell the two apart.
- The frozen check at the top counted one cell as added in release 1.3.1
  although both layouts hold the same 498,549 instances: the metal
  revision's open tie-high, which the patch connected (`runs/release.rst`).
- Scan shift power exceeds the workload's at both levels, since the gates
  stand open in test mode. The partition's static drop at shift power
  (0.0198%) is below its drop at the workload (0.022%), although shift draws
  more; the SRAMs, idle in shift, were not checked as the cause.
- The AXI4-Lite read data's port buffers stand 1,050 to 1,240 um from their
  pins, beside their registers; the top's repair sizes them to drive 4
  rather than placing the registers by the pins, which moved the clock
  divider and cost 0.8 ns of setup (`t150-6`).
- The metal patch stage stops on a timing miss before routing but repairs
  nothing itself; its estimate takes the touched nets' capacitance 10% higher
  and its margins rest on two patches and one bad case (`runs/metal_timing.rst`).
- The share verdict's bad case fails in `func` and `func150`, but since the
  two modes share one set of partition budgets it cannot show which mode's
  entries were read. The lane-row verdict counts the board driver's delay
  into the row, which the partition's own constraints count too, so it is
  slightly pessimistic.
- Mutant survivors: the top leaves 97 at rel-15, and 4 and 97 at rel-16
  and rel-17, both argued equivalent in function (`tb/README.rst`).
  Sign-off proved 100 equivalent in each run; it set aside 4 at rel-15,
  while at rel-16, rel-17 and in CI (`ci-17`) its proofs of 4 stopped
  without a verdict.
- The link order of one port's responses on `fab_out_rsp` is checked only
  in the output stage case, and that case feeds each output from one port
  per round (`tb/README.rst`, Not covered).
- The bench's twelve runs take about 20 s with the starts case, of which
  7.4 s for `random_order +starts` (`tb-15-2`), against sign-off's limit of
  40 s a run. The bench's make target prints no run time, since its shell's
  `time` writes no "real" line.
- The deskew's register file was compared with release 1.1's at depths 4, 12
  and 16 only outside the repository.
- The partition-to-fabric figure is taken on the RTL with aligned lanes; no
  gate-level run checks it.
- The top is 28,598 cells against the plan's 15,000, inside its ceiling of
  45,000. Metal fill and the kit's density rules were not run.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Verilator, Rumur for the protocol models, and the
sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF
PASS signs a level off. The team's
synthesis, layout, simulation and equivalence tools, and which step each runs,
are listed in `tools/README.rst`.

Make `build` a link to a folder outside the checkout, then:

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition-to-fabric latency, the partition through global placement with its checks and equivalence, the floorplan checks and their failing cases, early sign-off of both levels |
| `make bench` | the testbench on the RTL at both levels |
| `make model` | the Murphi protocol models (outside CI, about 10 minutes) |
| `make place` | both levels through global placement |
| `make signoff` | both levels from a clean checkout to GDS, the top's two post-route repairs, the sign-off of each level, the project's own checks and the layout pictures, then the power reports (`make power-reports`); `SIGNOFF_RECORD=--record` writes the figures of a release run. With `flow/metal/base.mk` naming a base release, as at release 1.3.1, it first rebuilds that release's layouts from its commit, holds them to their checksums and runs each level's metal patch instead of the layout flow (61 minutes for release 1.4 in rel-15, 54 for release 1.3 in rel-11, 65 for release 1.3.1 in rel-13, on 15 cores) |
| `make handoff` | the hand-off views of both levels from the build of `make signoff`, in `build/handoff` |
| `make own-checks` | flat timing, clock report, hold buffers, scan shift simulation with the count of registers on the chains, the four-state check, TM2.bR, each with its bad case |
| `make path-classes PATHS_MODE=func150` | the worst setup path to each endpoint at the slow corner from a flat session, with each end's level and unit and the path's cell and wire delay, for sorting into classes |
| `make integration-tables INTEGRATION_BUILD=DIR INTEGRATION_RUNS=...` | the measured tables of `doc/integration.rst` from one release build |
| `make metal-timing BASE_BUILD=DIR`, `make metal-timing-case` | the metal patch stage's timing gate on a base build, and on a patch that must stop it (`runs/metal_timing.rst`) |
| `make -f flow/flow.mk LEVEL=... spares-check` | the spare cell clusters of a level's final layout: mix, ties, open outputs and reach (run by `make signoff` with its bad case) |
| `make -f flow/flow.mk LEVEL=link_port` targets | one level's stages (see `flow/flow.mk`) |

`.ci/run` installs what the steps use and runs `make ci`.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the specification: function, clocks, resets, modes, memories, derived sizes and margins |
| `doc/interface.rst` | ports, formats, registers and the outcome where requests meet |
| `doc/partition.rst` | the partition's protocol, link states and units |
| `doc/floorplan.rst` | outline, macro and pin placement, grid, clock tree, scan |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the plan's review findings, their fixes and the tests that cover them |
| `doc/protocol_model.rst` | the protocol models, what they check and found |
| `tb/README.rst` | the testbench, its runs, figures and known misses |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every sign-off item not met yet, with its figure (empty at releases 1.3, 1.3.1 and 1.4) |
| `runs/release.rst` | the release runs, the release bars and the kit's extra DRC rules at the top |
| `runs/speed_grade_trial.rst` | the 150 MHz routed trials, their clock figures, path classes and area |
| `runs/scan_registers.rst` | the registers that releases 1.2 to 1.3.1 left off the top's scan chains, and the fix |
