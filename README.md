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
release 1.3, commit 0d1cacb.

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

`signoff/pending` is empty. `runs/release.rst` records both runs, the
attempts before them and what each fixed; the attempt `rel-12` at 9ce81ea
signed off both levels of release 1.3.1 and failed two own checks that did
not yet know a metal release, fixed in 8b3dfe4. The commits after 8b3dfe4 add the
recorded figures, pictures and documents and change no RTL, constraint or
layout script. Releases 1.2 (bd4c4dc, run `rel-5`), 1.1 (049fd0e, `rel-3`)
and 1.0 (8acd430, `rel-1` at 83d5601) stay buildable from their commits.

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
the base and patched DEFs and netlists hold the same 498,549 instances; its
report does not name the cell. The drop at shift power comes from the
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
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | 82 wide lines, none closer | 8b3dfe4, oc-13 |
| size | partition 17,000 cells, top 15,000 | partition 16,809, top 22,254 (synthesis of the 1.3.1 RTL; release 1.3: 16,865 and 22,288) | 8b3dfe4, so-16, lt-so-15 |
| coverage | 90% of lines and branches | top 99.8% / 98.6%, partition 99.8% / 98.1% | 8b3dfe4, so-16, lt-so-15 |
| mutants | 26 of 30 and 14 of 20 | partition 30 / 20, top 29 / 18 (release 1.3: 30 / 20 and 29 / 19, rel-11; the attempt rel-12, with the same RTL and bench, caught 29 / 19) | 8b3dfe4, so-16, lt-so-15 |
| scan shift | every chain | 8 chains of 4,246 to 4,251 registers, no mismatch | 8b3dfe4, oc-13 |
| time of `make signoff` | - | release 1.3: 54 minutes (rel-11); release 1.3.1: 65 minutes with the rebuild of 1.3's base (rel-13); release 1.2: 45 minutes (rel-5) | rel-11, rel-13 |

Known limits and weaknesses, and one requirement missed:

- Missed: the top's lane row asks for a spare cluster within about 250 um of
  every cell; its farthest lane buffer lies 314.7 um from one (`oc-12`,
  `oc-13`). Under each partition the lane row holds a lane buffer every
  4.3 um with gaps under 3 um, so the clusters stand at the ends of the pin
  bands; a cluster placed in a band on release 1.2's layout was split by
  legalization into cells up to 1,950 um apart (`doc/floorplan.rst`, Spare
  cells). Two placements were tried, not three, so the miss is listed here
  and not in `signoff/pending`, which holds sign-off items.
- The frozen check at the top counts one cell as added although the base and
  patched DEFs and netlists hold the same 498,549 instances; its report does
  not name the cell, and the count was not explained.
- Scan shift power exceeds the workload's at both levels, since the gates
  stand open in test mode. Its static drop, computed with the shift activity,
  is 0.0293% in the partition and 0.0747% at the top (`mp-7`).
- Core skew is 0.682 ns against 0.7 ns. The top's registers come 0.30 ns
  before the partitions' at the slow corner: the tree stage's estimate of the
  top's tree runs about 0.47 ns above the routed one, and the lane split after
  global routing sets the partitions' clock pins; aiming them earlier was
  tried and undone (`doc/floorplan.rst`, Clock tree). The fabric outputs'
  hold is therefore repaired with 0.20 ns more than the constraints ask, and
  hold buffers take 6.02% of the top's cell area (4.78% at release 1.2).
- The lane budgets of the partition (4.25 ns each way) assume that the top's
  lane row takes at most 1.25 ns. It takes at most 0.766 ns now (`u_port1`'s
  outputs, `doc/integration.rst`, Lane row; 1.343 ns at release 1.2, when the
  top's hold repair put delay cells on them). No check judges the row's share.
- With request beats offered in random port order, the single `fab_in_req`
  channel blocks at its head and the slowest port sends a frame every 10.84
  cycles (bench `random_order`, bounded at 11.75). `doc/interface.rst` states
  the fabric order for the full rate.
- Mutant survivors: release 1.3.1's top leaves 3, 97 and 100, all argued
  equivalent in function (`tb/README.rst`; 100 is 3's fault at another
  counter's clock gate). Release 1.3's run left 97 and 20
  (route table write logic); routes now catches 20, but the case came after
  release 1.3 (b68eb7c), so release 1.3's figure is 29 of 30 without it.
- The metal patch stage repairs no timing with spare buffers beyond what a
  patch script places by hand; the top's patch needed one (a buffer beside
  the pool comparator), found by flat timing on a release attempt (`rel-10`).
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
| `make integration-tables INTEGRATION_BUILD=DIR INTEGRATION_RUNS=...` | the measured tables of `doc/integration.rst` from one release build |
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
| `signoff/pending` | every sign-off item not met yet, with its figure (empty at releases 1.3 and 1.3.1) |
| `runs/release.rst` | the release runs, the release bars and the kit's extra DRC rules at the top |
