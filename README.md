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

![The assembled top (run rel-3): the four partitions (green) along the south edge with the lane buffer row below them, the top's logic in the north strip (grey) with each port's stage in a band over its partition and the pair merges above them (placement regions, dark grey), its clock tree (magenta) and the clock trunk and spine (yellow)](doc/images/link_top.png)

The design is **signed off** at release 1.1, commit 049fd0e. One
`make signoff` from an empty build folder at that commit (run `rel-3`) rebuilt both levels from the RTL
to GDS, with the top's two post-route repairs, and ended SIGNOFF PASS on
`link_port` (29 checks, `so-11`) and on `link_top` (30 checks, `lt-so-10`),
with the locked limits and their die-area goals. The project's own checks
passed in the same run (`oc-10`), flat timing among them on the sign-off's
parasitics of both levels with its verdict on the top's share of every
north-edge group, and `signoff/pending` is empty. `runs/release.rst` records
the run, the release bars and the hand-off views of that build. The commits
after 049fd0e add the run's recorded figures, the pictures and documents, the
testbench's status read case (design review N4) and a bad case for the region
script, run by `make signoff` after the outline cases; none of them changes the RTL, the constraints or the layout scripts.

Release 1.1 gives the partition one set of north-edge budgets that holds at
all four instances. Each port has a stage in the top, placed over its
partition, that holds the port's transmit register, the first register of its
credit returns and its copy of the configuration and status select, so that
every north-edge input of a partition comes from a register close to it; the
pair merges sit over their pairs. The budgets are set per group from the
top's measured share plus 0.75 ns, and flat timing fails where a share is
over its budget (`doc/specification.rst`, Port budgets of the partition).
The transmit registers are the old shared register, replicated, so the credit
loop, the sustained rate and the partition-to-fabric path gain no cycle; the
configuration reaches the ports one cycle later (`doc/interface.rst`).

Release 1.0 is commit 8acd430 (run `rel-1` at 83d5601) and its successor
layout `rel-2` is commit bd2801e; both stay buildable from their commits.
Release 1.0's own layout misses flat setup by 75 ps on the sign-off's
parasitics (`oc-6`, design review B4).

## Targets and results

Every figure comes from run `rel-3` at commit 049fd0e unless the row names
another. The runs are listed in `runs/runs.csv`.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, partition | 7.5 ns at the slow corner, all modes | setup +0.540 ns (func, slow), +3.075 ns (shift, slow), hold +0.080 ns (fast) | 049fd0e, so-11 |
| clock, top, all modes | 7.5 ns func, 40 ns shift and capture | setup +0.314 ns (func, slow), +0.303 ns (shift and capture, slow), hold +0.093 ns (fast) | 049fd0e, lt-so-10 |
| flat timing across both levels | setup and hold met, all modes, slow and fast | met in func, shift and capture on the sign-off's parasitics: setup +0.314 ns (func, slow), +0.166 ns (shift, slow), hold +0.042 ns (func, fast), +0.026 ns (shift and capture, fast) | 049fd0e, oc-10 |
| partition budgets | one set for all four instances | every north-edge share within its group's budget at every instance (closest `rx_header` at `u_port0`, 4.136 of 4.25 ns); the verdict fails on its bad case | 049fd0e, oc-10 |
| clock insertion | at most 5.1 ns to every flop and SRAM clock pin | 4.058 ns to the core domain, 4.469 ns to the `clk_axi` registers (slow, flat) | 049fd0e, oc-10 |
| clock skew | at most 0.7 ns over the four instances and the top | 0.623 ns (slow), 0.323 ns (fast), the divider register and the 20 SRAM clock pins included | 049fd0e, oc-10 |
| sustained rate | one frame per 8 cycles per port, all four | 8.00 cycles with beats offered to the ports in turn | 049fd0e, so-11 and lt-so-10 bench `workload` |
| nack to replay | at most 11 cycles | 8 cycles | 049fd0e, bench `nack_latency` |
| partition output to fabric port | at most 4 cycles | 2 cycles for requests and responses, from the top's lane-to-fabric latency (10 and 14 cycles, in both levels' sign-off runs) less the partition's lane-to-`rx_valid` latency (8 and 12) | 049fd0e, fl-1 |
| utilization | 52% in each partition | 52.0% at the floorplan, 53.5% routed | 049fd0e, so-11 |
| channels between partitions | at most 40 um | 39.68 um | 049fd0e, `make top-outline` in rel-3 |
| north strip | at least 400 um | 660.24 um | 049fd0e, `make top-outline` in rel-3 |
| outline | 880.00 x 1787.94 um and 3689.28 x 2459.52 um | as frozen (die-area goals pass) | 049fd0e, so-11, lt-so-10 |
| hold buffers | under 8% of cell area | partition 0.67%, top 4.04% | 049fd0e, oc-10 |
| static IR drop | 2.0% partition, 1.0% top, of the 3% per rail | partition 0.028%, top 0.25% | 049fd0e, so-11, lt-so-10 |
| DRC, LVS, antennas | clean | clean at both levels, 68 antenna diodes at the top (the kit's extra DRC rules are left out of the top's sign-off; run apart, they found only off-grid Metal1 pin shapes inside the kit's SRAMs, and their extra deck gave no result: `runs/release.rst`) | 049fd0e, so-11, lt-so-10 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | 82 wide lines, none closer | 049fd0e, oc-10 |
| size | partition 17,000 cells, top 15,000 | partition 17,013, top 22,116 | 049fd0e, so-11, lt-so-10 (synthesis) |
| coverage | 90% of lines and branches | top 99.8% / 98.5%, partition 99.7% / 98.0% | 049fd0e, so-11, lt-so-10 |
| mutants | 26 of 30 and 14 of 20 | top 28 / 19, partition 30 / 19 | 049fd0e, so-11, lt-so-10 |
| scan shift | every chain | 8 chains of 4,242 to 4,247 registers, no mismatch | 049fd0e, oc-10 |

Known limits and weaknesses, none of them a missed target:

- With request beats offered in random port order, the single `fab_in_req`
  channel blocks at its head (two credits per port and class) and the slowest
  port sends a frame every 10.84 cycles (bench `random_order` in so-11 and
  lt-so-10, bounded at 11.75). `doc/interface.rst` states the fabric order
  for the full rate.
- The `rx_header` share at `u_port0` is 0.11 ns inside its budget; it moved by
  0.7 ns between routes of the top, so a later route can miss it, which the
  flat verdict then reports. `status_data` is captured in the register file
  at the west end of the strip and has the largest budget (6.00 ns).
- The core skew of 0.623 ns uses most of its 0.7 ns, and the partition's own
  tree spreads 0.321 ns against the floorplan's 0.3 ns.
- The partition-to-fabric figure is taken on the RTL with aligned lanes; no
  gate-level run checks it.
- The kit's extra DRC rules have no verdict at the top: the sign-off's flat
  run of them ran out of memory, and the kit's deck in hierarchical mode did
  not end within the session (`runs/release.rst`, lt-xdrc-1 to 3). The
  partition's sign-off runs them and passes.
- The top is 22,116 cells against the plan's 15,000, inside its ceiling of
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
| `make signoff` | both levels from a clean checkout to GDS, the top's two post-route repairs, the sign-off of each level, the project's own checks and the layout pictures (45 minutes on 15 cores in run rel-3); `SIGNOFF_RECORD=--record` writes the figures of a release run |
| `make handoff` | the hand-off views of both levels from the build of `make signoff`, in `build/handoff` |
| `make own-checks` | flat timing, clock report, hold buffers, scan shift simulation, the four-state check, TM2.bR, each with its bad case |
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
| `signoff/pending` | every sign-off item not met yet, with its figure (empty at release 1.1) |
| `runs/release.rst` | the release runs, the release bars and the kit's extra DRC rules at the top |
