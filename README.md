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

![The assembled top (layout of run lt-so-2): four partitions along the south edge, the top's logic in the north strip](doc/images/link_top.png)

The design is **not signed off**. The partition's whole sign-off run ends
SIGNOFF PASS (`so-5`). The top's run (`lt-so-4`) passes 27 checks and leaves
equivalence and the RTL check open on the pending rows in `signoff/pending`
(a top-level scan segment ahead of a hardened block's scan inputs, which the
sign-off's list of inserted logic cannot name), so the top stands at SIGNOFF
OPEN. The project's clock report fails its skew limit on the divider
register. RTL freeze is declared at commit 5db4956.

## Targets and results

Each figure names the commit of the layout or RTL it was measured on and the
run in `runs/runs.csv` (or the testbench run) that made it.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, partition | 7.5 ns at the slow corner, all modes | setup +0.461 ns, hold +0.046 ns (fast) | 6e55c4b, so-5 (SIGNOFF PASS) |
| clock, top, all modes | 7.5 ns func, 40 ns shift and capture | setup +0.236 ns, hold +0.095 ns | lt-eco-2 layout, lt-so-4 |
| flat timing across both levels | setup and hold met | met in every mode and corner (func setup +0.643 ns slow, hold +0.076 ns fast) | lt-eco-2 layout, oc-2 |
| clock insertion | at most 5.1 ns to every flop and SRAM clock pin | 3.615 ns (slow, flat) | lt-eco-2 layout, oc-2 |
| clock skew | at most 0.7 ns over the four instances and the top | **1.350 ns**, from the divider register, the earliest register (clocked ahead on purpose); without it 0.376 ns on the lt-so-1 layout, not computed on the final one | lt-eco-2 layout, oc-2 |
| sustained rate | one frame per 8 cycles per port, all four | 8.00 cycles with beats offered to the ports in turn; 9.53 with random ports | 39bcc9f, bench `workload` |
| nack to replay | at most 11 cycles | 8 cycles | 39bcc9f, bench `nack_latency` |
| partition output to fabric port | at most 4 cycles | 2 cycles (register count of the RTL; no run measures it) | 5db4956 |
| utilization | 52% in each partition | 52.0% at the floorplan, 53.5% routed | 6e55c4b, so-5 |
| channels between partitions | at most 40 um | 39.68 um | lt-eco-2 layout, `make top-outline` |
| north strip | at least 400 um | 660 um | lt-eco-2 layout, `make top-outline` |
| hold buffers | under 8% of cell area | partition 0.42%, top 4.23% | oc-2 |
| static IR drop | 2.0% partition, 1.0% top | partition 0.06%, top 0.48% | so-5; lt-so-4 |
| DRC, LVS, antennas | clean | clean at both levels (the kit's extra rules not run on the top) | so-5; lt-so-4 |
| size | partition 17,000 cells, top 15,000 | partition 16,997, top 21,121 | 5db4956, `runs/synthesis.rst` |
| coverage | 90% of lines and branches | top 99.8% / 98.5%, partition 99.7% / 98.0% | 39bcc9f |
| mutants | 26 of 30 and 14 of 20 | top 28 / 19, partition 30 / 19 | 39bcc9f |
| scan shift | every chain | 8 chains of 4,114 to 4,119 registers, no mismatch | oc-2 |

The frozen outline is a partition of 880 x 1787.94 um holding three SRAMs,
placed four times on a die of 3689.28 x 2459.52 um. `doc/floorplan.rst`
derives these sizes, and `runs/` keeps the record of every run named above.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Verilator, Rumur for the protocol models, and the
sign-off command `signoff`, which is the project's sign-off. The team's
synthesis, layout, simulation and equivalence tools, and which step each runs,
are listed in `tools/README.rst`.

Make `build` a link to a folder outside the checkout, then:

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition through global placement with its checks and equivalence, the floorplan checks and their failing cases, early sign-off of both levels |
| `make bench` | the testbench on the RTL at both levels |
| `make model` | the Murphi protocol models (outside CI, about 10 minutes) |
| `make place` | both levels through global placement |
| `make signoff` | both levels from a clean checkout to GDS, the top's post-route repair, the sign-off of each level and the project's own checks |
| `make own-checks` | flat timing, clock report, hold buffers, scan shift simulation, the four-state check |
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
| `signoff/pending` | every sign-off item not met yet, with its figure |
