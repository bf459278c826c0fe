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

![The assembled top (run rel-5): the four partitions (green) along the south edge with the lane buffer row below them, the top's logic in the north strip (grey) with each port's stage in a band over its partition and the pair merges above them (placement regions, dark grey), its clock tree (magenta) and the clock trunk and spine (yellow)](doc/images/link_top.png)

The design is **signed off** at release 1.2, commit bd4c4dc. One
`make signoff SIGNOFF_RECORD=--record` from an empty build folder at that
commit (run `rel-5`, 45 minutes on 15 cores) rebuilt both levels from the RTL
to GDS, with the top's two post-route repairs, and ended SIGNOFF PASS on
`link_port` (29 checks, `so-13`) and on `link_top` (30 checks, `lt-so-12`),
with the locked limits, their die-area goals and the project's power goals.
The project's own checks passed in the same run (`oc-11`), flat timing with
its north-edge share verdict and 0.5 ns margin among them, and the power
reports were written (`pw-2`, `mp-4`). `signoff/pending` is empty.
`runs/release.rst` records the run, the release bars, the hand-off views and
the kit's extra DRC rules at the top. The commits from bd4c4dc to 5638598
add the run's recorded figures, pictures and documents and change no RTL,
constraint or layout script. The commits after 5638598 hold the work toward
releases 1.3 and 1.3.1 (below), which changes the RTL, the layout flow and
the testbench and has not been signed off.

Release 1.2 is the block's first power recovery. Registers are clock-gated by
the enables that their logic already has: the deskew is a register file
written one row a cycle instead of a shift line, the receive framer writes
its words by position, counters are gated by their step, the ledger by its
stages, the route table and configuration registers by their write, and the
top's stages by their load (`doc/specification.rst`, Clock gating). The
clock trees are built over the gates at both levels. No port, cycle or
figure of the testbench changed. The top's repair also holds every north-edge
pin of the partitions to its group's budget with a margin, which fixed the
cause of `rx_header`'s narrow share on release 1.1.

Release 1.1 is commit 049fd0e (run `rel-3`) and release 1.0 is commit
8acd430 (run `rel-1` at 83d5601); both stay buildable from their commits.

## Work toward releases 1.3 and 1.3.1

Release 1.3 puts spare cells and a metal-programmable revision into the base
layers of both levels, with function and figures as at release 1.2. Release
1.3.1 then changes the function in metal alone on release 1.3's routed
databases. Neither is released yet, and no `make signoff` has run on either.
Commit ad66476 is the candidate for release 1.3: its RTL, flow and testbench
are release 1.3's. The commits from 2a767bd on add release 1.3.1's RTL
change, its testbench cases and its metal patches, so the RTL at the head
is release 1.3.1's. Release 1.3.1 still needs release 1.3's
commit and layout checksums in `flow/metal/base.mk`, which only release 1.3's
run can give. The parts were checked as follows.

- Spare cells: clusters of two inverters, NAND2, NOR2, AOI21, OAI21, MUX2,
  XOR2, two buffers and two of the design's scan flip-flops, every input tied
  low through a tie cell, outputs open, placed on a grid by the layout flow
  after global placement (`doc/specification.rst`, Spare cells and metal
  revision; `doc/floorplan.rst`, Spare cells). The partition holds 45
  clusters, 2.01% of its cell area, and its farthest cell lies 141.1 um from
  a cluster against 150 um (`lp-spare-1`); its sign-off's structure, logic,
  timing, electrical and clock checks pass with them (`lp-so-t1`: setup
  +0.445 ns, hold +0.058 ns). The top's grid has been run through global
  placement in its own flow (`lt-place-13`): 56 clusters, 2.28% of the
  placed cell area, farthest cell 160.1 um from a cluster in the north strip
  and 314.7 um in the lane row, against the 250 um asked there, since the
  lane row's pin bands leave no room for a cluster (`doc/floorplan.rst`).
  That trial also found that the flow's tie repair replaced the metal
  revision's tie cells and dropped the open ones; both are fixed in
  8098229. No later stage of the top has run with spares.
- `REVISION` at 0x030: base-layer revision 0x13, metal revision from one kept
  tie-cell pair a bit, reading 0 at release 1.3 (`doc/interface.rst`).
- The metal release flow (`flow/metal`): the base release rebuilt from its
  commit and held to recorded checksums, then each level's patch on the base
  database with spare and tie cells only. The partition's 1.3.1 patch was
  applied to a local 1.3 layout: 4 spare gates of one cluster, sign-off's
  frozen check passes with base layers, placement, pins and outline kept
  (0 cells added, removed, resized or moved, 13 nets rerouted), and the
  patched netlist is proved equal to the 1.3.1 RTL (`lp-meco-1`). The top's
  patch has been proved only on its synthesized netlist (`lt-meco-0`).
- The testbench: a `REVISION` case, cases that catch five of release 1.2's
  seven surviving mutants and the status read copy (two survivors argued
  equivalent in `tb/README.rst`), and a case for each 1.3.1 change, each
  failing on release 1.3's RTL and passing on 1.3.1's (`tb-13-1`,
  `tb-131-1`).
- The kit's extra DRC rules on release 1.2's top, run first with no heavy run
  beside it (`lt-xdrc-7`): every deck and five of the six extra parts ended
  with 0 markers; the two latch-up rules LU.c and LU.c1 had not ended after
  5 hours and were stopped, so they have no verdict (`runs/release.rst`).
- The integration notes now describe release 1.2 alone, every measured
  figure in tables that `make integration-tables` writes from one build.
- The static drop at scan shift power, computed with the shift activity on
  release 1.2's layouts: partition 0.031%, top 0.070% (`mp-5`,
  `runs/mode_power.rst`), run by `make power-reports`.

## Targets and results

Every figure comes from run `rel-5` at commit bd4c4dc unless the row names
another. The runs are listed in `runs/runs.csv`.

| target | specification | measured | commit, run |
|---|---|---|---|
| power, partition | at most 22.0 mW on the workload (project goal of release 1.2) | 19.18 mW (release 1.1: 29.60 mW, 049fd0e, so-11) | bd4c4dc, so-13 |
| power, top with four partitions | at most 120.0 mW (project goal of release 1.2) | 103.68 mW, of it 26.97 mW in the top's own cells (release 1.1: 160.34 and 41.95 mW, lt-so-10) | bd4c4dc, lt-so-12 |
| clock gating coverage | registers behind a gate, clock edges at which a register holds | partition 5,951 of 6,583 (90.4%), 77.7% of edges held; top 7,527 of 7,711 (97.6%), 64.6% held (release 1.1: 72.0% and 82.4%, 74.9% and 87.0%, pw-1) | bd4c4dc, pw-2 |
| idle and shift power | stated for integration | partition idle 7.46 mW, shift 21.33 mW; top idle 34.51 mW, shift 117.04 mW (release 1.1: 15.38, 20.70, 79.61, 113.13 mW, mp-3) | bd4c4dc, mp-4 |
| clock, partition | 7.5 ns at the slow corner, all modes | setup +0.480 ns (func, slow), +3.063 ns (shift, slow), hold +0.054 ns (fast) | bd4c4dc, so-13 |
| clock, top, all modes | 7.5 ns func, 40 ns shift and capture | setup +0.367 ns (func, slow), +2.474 ns (shift and capture, slow), hold +0.101 ns (fast) | bd4c4dc, lt-so-12 |
| flat timing across both levels | setup and hold met, all modes, slow and fast | setup +0.343 ns (func, slow), +2.280 ns (shift and capture, slow); hold +0.054 ns (func, fast), +0.043 ns (shift and capture, fast) | bd4c4dc, oc-11 |
| partition budgets | one set for all four instances, every share 0.5 ns inside | closest `tx_credit_*` at `u_port2`, 0.94 of 1.75 ns; `rx_header` at `u_port0` 2.87 of 4.25 ns (was 4.14); the verdict fails on its bad case | bd4c4dc, oc-11 |
| clock insertion | at most 5.1 ns to every flop and SRAM clock pin | 4.352 ns to the core domain, 5.038 ns to the `clk_axi` registers (slow, flat) | bd4c4dc, oc-11 |
| clock skew | at most 0.7 ns over the four instances and the top | 0.529 ns (slow), 0.274 ns (fast), every gated sink, the divider register and the 20 SRAM clock pins included | bd4c4dc, oc-11 |
| sustained rate | one frame per 8 cycles per port, all four | 8.00 cycles with beats offered to the ports in turn | bd4c4dc, so-13 and lt-so-12 bench `workload` |
| nack to replay | at most 11 cycles | 8 cycles | bd4c4dc, bench `nack_latency` |
| partition output to fabric port | at most 4 cycles | 2 cycles: the top's lane-to-fabric latency (10 and 14 cycles, in both levels' sign-off runs) less the partition's lane-to-`rx_valid` latency (8 and 12) | bd4c4dc, so-13, lt-so-12 |
| utilization | 52% in each partition | 52.0% at the floorplan in the frozen 469 rows, 55.3% routed | bd4c4dc, so-13 |
| channels between partitions | at most 40 um | 39.68 um | bd4c4dc, `make top-outline` in rel-5 |
| north strip | at least 400 um | 660.24 um | bd4c4dc, `make top-outline` in rel-5 |
| outline | 880.00 x 1787.94 um and 3689.28 x 2459.52 um | as frozen (die-area goals pass) | bd4c4dc, so-13, lt-so-12 |
| hold buffers | under 8% of cell area | partition 4.71%, top 4.78% | bd4c4dc, oc-11 |
| static IR drop | 2.0% partition, 1.0% top, of the 3% per rail | partition 0.023%, top 0.35% | bd4c4dc, so-13, lt-so-12 |
| DRC, LVS, antennas | clean | clean at both levels, 151 antenna diodes at the top; the kit's extra DRC rules at the top: 0 markers in every deck that ended, the latch-up rules LU.c and LU.c1 stopped after 5 hours without a verdict (`runs/release.rst`) | bd4c4dc, so-13, lt-so-12, lt-xdrc-7 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | 82 wide lines, none closer | bd4c4dc, oc-11 |
| size | partition 17,000 cells, top 15,000 | partition 16,865, top 22,228 (synthesis) | bd4c4dc, so-13, lt-so-12 |
| coverage | 90% of lines and branches | top 99.8% / 98.6%, partition 99.8% / 98.1% | bd4c4dc, so-13, lt-so-12 |
| mutants | 26 of 30 and 14 of 20 | partition 29 / 19, top 28 / 17 | bd4c4dc, so-13, lt-so-12 |
| scan shift | every chain | 8 chains of 4,246 to 4,251 registers, no mismatch | bd4c4dc, oc-11 |
| time of `make signoff` | - | 45 minutes (rel-3 and rel-5); 98 minutes were measured on a clean clone of 77f0b67 on another machine of the same kind | rel-3, rel-5 |

Known limits and weaknesses, none of them a missed target:

- Scan shift power exceeds the workload's at both levels in release 1.2,
  since the gates stand open in test mode. Its static drop, computed with the
  shift activity, is 0.031% in the partition and 0.070% at the top (`mp-5`).
- The `clk_axi` registers reach 5.038 ns of insertion against the limit of
  5.1 ns.
- The lane budgets of the partition (4.25 ns each way) assume that the top's
  lane row takes at most 1.25 ns. On release 1.2's layout the lane outputs
  of `u_port1` take 1.343 ns through the row (`doc/integration.rst`, Lane
  row, from `oc-11`), so a partition that used its whole output budget there
  would miss the die pins' budget. Flat timing meets it with 1.973 ns to
  spare, since the partition's outputs leave well inside their budget. The
  top's hold repair put a delay cell on 57 of `u_port1`'s 64 lane outputs and
  none on the other instances'. No check judges the lane row's share yet.
- With request beats offered in random port order, the single `fab_in_req`
  channel blocks at its head and the slowest port sends a frame every 10.84
  cycles (bench `random_order`, bounded at 11.75). `doc/interface.rst` states
  the fabric order for the full rate.
- The top's control mutants fell from 19 to 17 of 20 (bar 14) in release
  1.2. Cases added since catch five of the seven survivors and the RTL copy
  that loads `read_hold` at every core edge (`tb-13-1`); the top's survivors
  3 and 97 are argued equivalent in function (`tb/README.rst`). Sign-off's
  mutant check in the CI trial at the head (`ci-6`, release 1.3.1's RTL)
  catches 30 of 30 and 20 of 20 in the partition and 29 of 30 and 19 of 20
  at the top, the survivors being 3 and 97.
- The deskew's register file was compared with release 1.1's at depths 4, 12
  and 16 only outside the repository.
- The partition-to-fabric figure is taken on the RTL with aligned lanes; no
  gate-level run checks it.
- The top is 22,228 cells against the plan's 15,000, inside its ceiling of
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
| `make signoff` | both levels from a clean checkout to GDS, the top's two post-route repairs, the sign-off of each level, the project's own checks and the layout pictures (45 minutes on 15 cores in runs rel-3 and rel-5), then the power reports (`make power-reports`); `SIGNOFF_RECORD=--record` writes the figures of a release run |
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
| `signoff/pending` | every sign-off item not met yet, with its figure (empty at release 1.2) |
| `runs/release.rst` | the release runs, the release bars and the kit's extra DRC rules at the top |
