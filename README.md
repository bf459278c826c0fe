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

![The assembled top (run rel-13, release 1.3.1): the four partitions (green) along the south edge with the lane buffer row below them, the top's logic in the north strip (grey) with each port's stage in a band over its partition and the pair merges above them (placement regions, dark grey), its clock tree (magenta) and the clock trunk and spine (yellow); the spare clusters are the small isolated groups of cells in the strip](doc/images/link_top.png)

The design is **signed off** at release 1.3.1, commit 8b3dfe4, and at
release 1.3, commit 0d1cacb. The head prepares release 1.4, a 150 MHz grade
of the same block, and is not signed off (below, and `signoff/pending`).

- **Release 1.3.1** (run `rel-13`, 65 minutes on 15 cores): one
  `make signoff SIGNOFF_RECORD=--record` from an empty build folder rebuilt
  release 1.3's base layers from commit 0d1cacb (`flow/metal/base.mk`),
  found their DEF and GDS equal to the checksums recorded at release 1.3
  (`runs/base_1.3.sums`), made the metal patch of each level with spare
  cells alone, and ended SIGNOFF PASS on `link_port` (30 checks, `so-16`)
  and on `link_top` (31 checks, `lt-so-15`),
  sign-off's `frozen` check with base layers, placement, pins and outline
  among them, and its equivalence check proving both patched netlists equal
  to the 1.3.1 RTL. The own checks passed (`oc-13`) and the power reports
  were written (`pw-4`, `mp-7`). `make handoff` wrote every view from that
  build (`ho-8`).
- **Release 1.3** (run `rel-11`, 54 minutes on 15 cores, with a release
  1.3.1 attempt beside it): one `make signoff SIGNOFF_RECORD=--record` from an empty build
  folder ended SIGNOFF PASS on `link_port` (29 checks, `so-15`) and
  `link_top` (30 checks, `lt-so-14`), with the own checks (`oc-12`) and the
  power reports (`pw-3`, `mp-6`).

`runs/release.rst` records both runs, the
attempts before them and what each fixed; the attempt `rel-12` at 9ce81ea
signed off both levels of release 1.3.1 and failed two own checks that did
not yet know a metal release, fixed in 8b3dfe4. The commits after 8b3dfe4 add the
recorded figures, pictures and documents, and from 7ed26b5 on the head
prepares release 1.4. Releases 1.3.1, 1.3, 1.2 (bd4c4dc, run `rel-5`), 1.1
(049fd0e, `rel-3`) and 1.0 (8acd430, `rel-1` at 83d5601) stay buildable from
their commits.

## The head: release 1.4 in preparation

Release 1.4 will be a 150 MHz grade on new base layers, with the function,
the register map and every cycle at a port as at release 1.3.1. The head
holds what the grade needs before its RTL changes for speed:

- Mode `func150` (`clk_core` 6.667 ns, `clk_axi` 13.334 ns) in the locked
  limits, in the constraints of both levels and in both sign-off
  configurations. The top's port delays are computed from the period. The
  partition keeps one set of port budgets in nanoseconds for `func` and
  `func150`, each north-edge group split from the 6.442 ns of the 150 MHz
  cycle into the top's measured share, a margin and the partition's side
  (`doc/specification.rst`, Port budgets of the partition). The layout flow
  of both levels is driven by `func150`.
- `REVISION` reads base 0x14 and metal 0; the testbench expects them and
  fails on release 1.3.1's RTL, and runs the same cycles at 7.5 and 6.667 ns
  (`tb/README.rst`, Release 1.4 cases).
- The clock plan aims the partitions' registers level with the top's on the
  routed tree, and the top's repair no longer pads the fabric outputs' hold
  (`doc/floorplan.rst`, Clock tree). The read hold register has a placement
  region in the middle of the north strip.
- Flat timing judges the north-edge shares and the lane row's share in
  `func` and `func150`; every budget reader takes the mode. The metal patch
  stage times every path through a touched net before routing and stops on
  a miss (`runs/metal_timing.rst`).

The routed trial `t150-7` at commit 44313c4 took both levels through
detailed routing and the top's repairs at 6.667 ns, `make signoff` ending
SIGNOFF OPEN at both levels with only the record open (`runs/speed_grade_trial.rst`).
`make signoff` at a09b096 (`t150-8`, 49 minutes on 15 cores) rebuilt the
same layouts and ended with exit 0, the own checks and power reports included:

| target | limit | trial `t150-7` |
|---|---|---|
| flat setup, `func150`, slow | met | +0.172 ns (worst: the dispatch's credit return into the port stages) |
| setup by level, `func150`, slow | met | partition +0.410 ns (`so-19`), top +0.171 ns (`lt-so-18`) |
| flat setup, `func`, slow | met | +0.663 ns |
| flat hold, fast, every mode | met | +0.100 ns |
| core skew, slow | 0.7 ns (0.6 ns for the grade's clock plan) | 0.487 ns |
| levels' mean arrivals | within 0.1 ns | every partition within 0.018 ns of the top's registers (3.580 ns) |
| insertion, slow | 5.1 ns | 3.840 ns core, 4.937 ns `clk_axi` |
| fabric outputs' hold, top session against flat | within 0.05 ns | 0.177 against 0.139 ns |
| hold buffers | under 8% | partition 4.42%, top 4.19% |
| north-edge shares, 0.5 ns inside | met in `func` and `func150` | closest `status_select` at `u_port3`, 0.875 of 1.50 ns; `status_data` 3.917 of 5.00 ns (5.20 ns at 1.3.1) |
| lane row | within its allowance | 0.363 ns left in `func`, 0.696 ns in `func150` |
| partition utilization | 52.0 +/- 0.5% at the floorplan | 52.14% (5,556 um2 left), 56.34% routed |
| power, workload at 133 MHz | 22.0 mW and 120.0 mW | partition 19.52 mW, top 104.37 mW |

What is open at the head: the record of both levels (`signoff/pending`),
whose figures release 1.4's run records again; the RTL changes for margin at
150 MHz, planned by path class in `runs/speed_grade_trial.rst`; power at
150 MHz; and the lane row's spare reach (below).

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

Every figure comes from run `rel-13` (release 1.3.1, commit 8b3dfe4) unless
the row names another; release 1.3's run `rel-11` gave the same figures
where the row does not name it. The runs are listed in `runs/runs.csv`.

| target | specification | measured | commit, run |
|---|---|---|---|
| power, partition | at most 22.0 mW on the workload (project goal of release 1.2) | 19.10 mW (release 1.2: 19.18 mW, bd4c4dc, so-13) | 8b3dfe4, so-16 |
| power, top with four partitions | at most 120.0 mW (project goal of release 1.2) | 103.05 mW, of it 26.64 mW in the top's own cells (release 1.2: 103.68 and 26.97 mW, lt-so-12) | 8b3dfe4, lt-so-15, pw-4 |
| clock gating coverage | registers behind a gate, clock edges at which a register holds | partition 5,951 of 6,583 (90.4%), 77.7% of edges held; top 7,527 of 7,711 (97.6%), 64.6% held | 8b3dfe4, pw-4 |
| idle and shift power | stated for integration | partition idle 7.44 mW, shift 21.22 mW; top idle 34.31 mW, shift 116.33 mW (release 1.2: 7.46, 21.33, 34.51, 117.04 mW, mp-4) | 8b3dfe4, mp-7 |
| static drop at shift power | within the rail shares (2.0% partition, 1.0% top) | partition 0.0275% (VDD), 0.0293% (VSS); top 0.0690%, 0.0747%; own script with the shift activity on the final layouts | 8b3dfe4, mp-7 |
| clock, partition | 7.5 ns at the slow corner, all modes | setup +0.445 ns (func, slow), +3.056 ns (shift, slow), hold +0.058 ns (fast) | 8b3dfe4, so-16 |
| clock, top, all modes | 7.5 ns func, 40 ns shift and capture | setup +0.238 ns (func, slow), +2.447 ns (shift and capture, slow), hold +0.102 ns (fast) | 8b3dfe4, lt-so-15 |
| flat timing across both levels | setup and hold met, all modes, slow and fast | setup +0.124 ns (func, slow), +2.436 ns (shift and capture, slow); hold +0.058 ns (func, shift and capture, fast) | 8b3dfe4, oc-13 |
| partition budgets | one set for all four instances, every share 0.5 ns inside | closest `tx_credit_*` at `u_port0`, 0.964 of 1.75 ns; the verdict fails on its bad case | 8b3dfe4, oc-13 |
| clock insertion | at most 5.1 ns to every flop and SRAM clock pin | 3.945 ns to the core domain, 4.415 ns to the `clk_axi` registers (slow, flat; release 1.2: 4.352 and 5.038 ns) | 8b3dfe4, oc-13 |
| clock skew | at most 0.7 ns over the four instances and the top | 0.682 ns (slow), 0.363 ns (fast), every gated sink, the divider register and the 20 SRAM clock pins included | 8b3dfe4, oc-13 |
| sustained rate | one frame per 8 cycles per port, all four | 8.00 cycles with beats offered to the ports in turn | 8b3dfe4, so-16 and lt-so-15 bench `workload` |
| nack to replay | at most 11 cycles | 8 cycles | 8b3dfe4, bench `nack_latency` |
| partition output to fabric port | at most 4 cycles | 2 cycles: the top's lane-to-fabric latency (10 and 14 cycles, in both levels' sign-off runs) less the partition's lane-to-`rx_valid` latency (8 and 12) | 8b3dfe4, so-16, lt-so-15 |
| spare cells | about 2% of each level's cells; a cluster within about 150 um of every partition cell and 250 um of every cell of the top's north strip and lane row | partition 2.01%, farthest cell 141.1 um; top 1.96%, farthest 159.6 um in the north strip, 314.7 um in the lane row (missed, below) | 8b3dfe4, oc-13 |
| metal release | 1.3.1 in metal alone on 1.3's base layers | base rebuilt equal to its checksums; frozen: base layers, placement, pins and outline unchanged at both levels; both patched netlists proved equal to the 1.3.1 RTL | 8b3dfe4, so-16, lt-so-15 |
| utilization | 52% in each partition | 52.0% at the floorplan in the frozen 469 rows, 55.9% routed | 8b3dfe4, so-16 |
| channels between partitions | at most 40 um | 39.68 um | 8b3dfe4, `make top-outline` in rel-13 |
| north strip | at least 400 um | 660.24 um | 8b3dfe4, `make top-outline` in rel-13 |
| outline | 880.00 x 1787.94 um and 3689.28 x 2459.52 um | as frozen (die-area goals pass) | 8b3dfe4, so-16, lt-so-15 |
| hold buffers | under 8% of cell area | partition 4.30%, top 6.02% | 8b3dfe4, oc-13 |
| static IR drop | 2.0% partition, 1.0% top, of the 3% per rail | partition 0.033%, top 0.23% | 8b3dfe4, so-16, lt-so-15 |
| DRC, LVS, antennas | clean | clean at both levels; the kit's extra DRC rules at the top (release 1.2): 0 markers in every deck that ended, the latch-up rules LU.c and LU.c1 stopped after 5 hours without a verdict (`runs/release.rst`) | 8b3dfe4, so-16, lt-so-15; bd4c4dc, lt-xdrc-7 |
| TopMetal2 spacing (TM2.bR) | 5 um between lines side by side over 50 um where one is wider than 5 um | 82 wide lines, none closer | 8b3dfe4, oc-13 |
| size | partition 17,000 cells, top 15,000 | partition 16,809, top 22,254 (synthesis of the 1.3.1 RTL; release 1.3: 16,865 and 22,288) | 8b3dfe4, so-16, lt-so-15 |
| coverage | 90% of lines and branches | top 99.8% / 98.6%, partition 99.8% / 98.1% | 8b3dfe4, so-16, lt-so-15 |
| mutants | 26 of 30 and 14 of 20 | partition 30 / 20, top 29 / 18 (release 1.3: 30 / 20 and 29 / 19, rel-11; the attempt rel-12, with the same RTL and bench, caught 29 / 19) | 8b3dfe4, so-16, lt-so-15 |
| scan shift | every chain | 8 chains of 4,246 to 4,251 registers, no mismatch | 8b3dfe4, oc-13 |
| time of `make signoff` | - | release 1.3: 54 minutes (rel-11); release 1.3.1: 65 minutes with the rebuild of 1.3's base (rel-13); release 1.2: 45 minutes (rel-5) | rel-11, rel-13 |

Known limits and weaknesses, and one requirement missed:

- Missed: the top's lane row asks for a spare cluster within about 250 um of
  every cell; its farthest lane buffer lies 314.7 um from one (`oc-12`,
  `oc-13`). Under each partition the lane row is a single row whose lane
  buffers leave gaps of 2 to 4 um, where no spare flip-flop or multiplexer
  fits, and the row's supply strap fills the space above it, so a whole
  cluster can stand no nearer than about 312 um. Three placements were tried
  (`runs/spares_lane_row.rst`); the miss stays listed with its best figure.
  The spare check measures to a cluster's centre, so a cluster spread among
  the lane buffers would pass it while its flip-flops stay far away.
- The frozen check at the top counts one cell as added in release 1.3.1
  although both layouts hold the same 498,549 instances: the cell is the
  metal revision's open tie-high, which the patch connected. The figure
  counts a base-layer cell that gains its first connection as added; the
  check's items and verdict are right (`runs/release.rst`).
- Scan shift power exceeds the workload's at both levels, since the gates
  stand open in test mode. Its static drop, computed with the shift activity,
  is 0.0293% in the partition and 0.0747% at the top (`mp-7`).
- Release 1.3.1's core skew is 0.682 ns against 0.7 ns, with the top's
  registers 0.30 ns before the partitions', and its top repairs the fabric
  outputs' hold to 0.20 ns more than the constraints ask (hold buffers 6.02%
  of the top's cell area). The head's clock plan fixes both (trial `t150-7`:
  skew 0.487 ns, the levels within 0.018 ns, hold buffers 4.19%).
- At the head, flat setup at 150 MHz keeps 0.172 ns (`t150-7`) and moved
  between -0.658 and +0.190 ns over the trials as placement changed; the
  path classes and the changes planned for margin are in
  `runs/speed_grade_trial.rst`. The `clk_axi` registers come 1.35 ns after
  the core domain's mean, with 4.937 ns of insertion against 5.1 ns (the
  mean of early and late arrival, as the clock report counts it; the latest
  late arrival with the 5% derate is 5.273 ns). Power
  at 150 MHz is not reported yet.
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
- With request beats offered in random port order, the single `fab_in_req`
  channel blocks at its head and the slowest port sends a frame every 10.84
  cycles (bench `random_order`, bounded at 11.75). `doc/interface.rst` states
  the fabric order for the full rate.
- Mutant survivors: release 1.3.1's top leaves 3, 97 and 100, all argued
  equivalent in function (`tb/README.rst`; 100 is 3's fault at another
  counter's clock gate). Release 1.3's run left 97 and 20
  (route table write logic); routes now catches 20, but the case came after
  release 1.3 (b68eb7c), so release 1.3's figure is 29 of 30 without it.
- The testbench's run in sign-off took 40 to 46 s against its time limit of
  about 40 s on a loaded machine (`tb/README.rst`).
- The integration notes' tables are release 1.3.1's (`it-1`), written by the
  generator of that time; the generator now reads both functional modes and
  regenerates them at release 1.4's run.
- The deskew's register file was compared with release 1.1's at depths 4, 12
  and 16 only outside the repository.
- The partition-to-fabric figure is taken on the RTL with aligned lanes; no
  gate-level run checks it.
- The top is 22,254 cells against the plan's 15,000, inside its ceiling of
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
| `make signoff` | both levels from a clean checkout to GDS, the top's two post-route repairs, the sign-off of each level, the project's own checks and the layout pictures, then the power reports (`make power-reports`); `SIGNOFF_RECORD=--record` writes the figures of a release run. With `flow/metal/base.mk` naming a base release, as at release 1.3.1, it first rebuilds that release's layouts from its commit, holds them to their checksums and runs each level's metal patch instead of the layout flow (54 minutes for release 1.3 in rel-11, 65 for release 1.3.1 in rel-13, on 15 cores) |
| `make handoff` | the hand-off views of both levels from the build of `make signoff`, in `build/handoff` |
| `make own-checks` | flat timing, clock report, hold buffers, scan shift simulation, the four-state check, TM2.bR, each with its bad case |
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
| `signoff/pending` | every sign-off item not met yet, with its figure (empty at releases 1.3 and 1.3.1; the record of both levels at the head) |
| `runs/release.rst` | the release runs, the release bars and the kit's extra DRC rules at the top |
| `runs/speed_grade_trial.rst` | the 150 MHz routed trials, their clock figures, path classes and area |
