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

![The assembled top (run rel-2): the four partitions (green) along the south edge with the lane buffer row below them (cyan), the top's logic in the north strip (grey), its clock tree (magenta) and the clock trunk and spine (yellow)](doc/images/link_top.png)

The design is **signed off**. One `make signoff` from an empty build folder at
commit bd2801e (run `rel-2`) rebuilt both levels from the RTL to GDS, with the
top's two post-route repairs, and ended SIGNOFF PASS on `link_port` (29
checks, `so-9`) and on `link_top` (30 checks, `lt-so-8`), with the locked
limits and their die-area goals. The project's own checks passed in the same
run (`oc-7`), flat timing among them on the sign-off's parasitics of both
levels, and `signoff/pending` is empty. On the same build the release bars
(`signoff run --release`) pass on both levels with the recorded figures
(`so-10`, `lt-so-9`) and `make handoff` writes every hand-off view (`ho-5`);
`runs/release.rst` records all of it.

Release 1.0 is commit 8acd430, signed off the same way by run `rel-1` at
83d5601. After the release, flat timing on the sign-off's own parasitics
(maximum RC at the slow corner) found that layout 75 ps short of setup into
`u_port3` (`oc-6`): the partition's timing views and the flat check had read
the flow's nominal extraction, so the top was built against an optimistic
partition. The views and the check now read the sign-off's parasitics, and
`rel-2` is the layout that this README reports. RTL freeze is declared at
commit 5db4956; the RTL is the same in both runs.

## Targets and results

Every figure comes from run `rel-2` at commit bd2801e unless the row names
another. The runs are listed in `runs/runs.csv`.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, partition | 7.5 ns at the slow corner, all modes | setup +0.978 ns (func, slow), hold +0.053 ns (fast) | bd2801e, so-9 |
| clock, top, all modes | 7.5 ns func, 40 ns shift and capture | setup +0.197 ns (func, slow), +1.940 ns (shift, slow), hold +0.102 ns (fast) | bd2801e, lt-so-8 |
| flat timing across both levels | setup and hold met, both modes, slow and fast | met in func, shift and capture on the sign-off's parasitics: setup +0.201 ns (func, slow), hold +0.053 ns (fast) | bd2801e, oc-7 |
| clock insertion | at most 5.1 ns to every flop and SRAM clock pin | 3.815 ns to the core domain, 4.571 ns to the `clk_axi` registers (slow, flat) | bd2801e, oc-7 |
| clock skew | at most 0.7 ns over the four instances and the top | 0.436 ns (slow), 0.202 ns (fast), the divider register and the 20 SRAM clock pins included | bd2801e, oc-7 |
| sustained rate | one frame per 8 cycles per port, all four | 8.00 cycles with beats offered to the ports in turn | bd2801e, bench `workload` |
| nack to replay | at most 11 cycles | 8 cycles | bd2801e, bench `nack_latency` |
| partition output to fabric port | at most 4 cycles | 2 cycles (register count of the RTL; no run measures it) | 5db4956 |
| utilization | 52% in each partition | 52.0% at the floorplan, 53.6% routed | bd2801e, so-9 |
| channels between partitions | at most 40 um | 39.68 um | bd2801e, `make top-outline` |
| north strip | at least 400 um | 660.24 um | bd2801e, `make top-outline` |
| outline | 880.00 x 1787.94 um and 3689.28 x 2459.52 um | as frozen (die-area goals pass) | bd2801e, so-9, lt-so-8 |
| hold buffers | under 8% of cell area | partition 0.45%, top 5.05% | bd2801e, oc-7 |
| static IR drop | 2.0% partition, 1.0% top, of the 3% per rail | partition 0.06%, top 0.53% | bd2801e, so-9, lt-so-8 |
| DRC, LVS, antennas | clean | clean at both levels (the kit's extra DRC rules left out at the top) | bd2801e, so-9, lt-so-8 |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines over 50 um | 82 wide lines, none closer | bd2801e, oc-7 |
| size | partition 17,000 cells, top 15,000 | partition 17,135, top 21,135 | bd2801e, synthesis |
| coverage | 90% of lines and branches | top 99.8% / 98.5%, partition 99.7% / 98.0% | bd2801e, so-9, lt-so-8 |
| mutants | 26 of 30 and 14 of 20 | top 28 / 19, partition 30 / 19 | bd2801e, so-9, lt-so-8 |
| scan shift | every chain | 8 chains of 4,114 to 4,119 registers, no mismatch | bd2801e, oc-7 |

Known limits, none of them a target of the specification:

- With request beats offered in random port order, the single `fab_in_req`
  channel blocks at its head (two credits per port and class) and the slowest
  port sends a frame every 10.84 cycles (bench `random_order`, bounded at
  11.75). `doc/interface.rst` states the fabric order for the full rate.
- On the north edge the top takes more than the 3.75 ns that the partition's
  budget leaves it on several groups (up to 5.77 ns on `tx_data` into
  `u_port3`). Every such path meets timing flat, but the budgets alone do not
  bound the top there (`doc/specification.rst`, Port budgets of the
  partition).
- The top is 21,135 cells against the plan's 15,000, inside its ceiling of
  45,000. It carries about 2,790 antenna diodes at the partition edges
  (`runs/link_top_antenna.rst`). Metal fill and the kit's density rules were
  not run.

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition through global placement with its checks and equivalence, the floorplan checks and their failing cases, early sign-off of both levels |
| `make bench` | the testbench on the RTL at both levels |
| `make model` | the Murphi protocol models (outside CI, about 10 minutes) |
| `make place` | both levels through global placement |
| `make signoff` | both levels from a clean checkout to GDS, the top's two post-route repairs, the sign-off of each level, the project's own checks and the layout pictures (about 40 minutes on 15 cores); `SIGNOFF_RECORD=--record` writes the figures of a release run |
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
| `signoff/pending` | every sign-off item not met yet, with its figure (empty at release 1.0) |
| `runs/release.rst` | the release run and the release bars |
