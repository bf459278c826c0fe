Floorplan
=========

The die is a 3:2 rectangle. The four port partitions stand in a row along the
south edge, facing the PHY row, port 0 westmost, with plain channels of at
most 40 um between them. One row of cells below the partitions holds a buffer
for each lane port. The top's logic fills the north strip toward the fabric,
which must stay at least 400 um tall. A west margin of 30.24 um holds the
clock trunk's buffers and the west pins beside port 0, and the east margin is
19.68 um.

Partition
---------

The partition is a tall column, 880.00 um wide and 1,787.94 um tall. The
replay macros are turned on their side and stand against the west and east
edges in the southern half, pins toward the centre, so that lanes 0 and 1 are
served from the west and lanes 2 and 3 from the east. The ledger stands
against the west edge just north of the middle. Logic fills the centre column,
from the lane units at the south edge to the buffers and queues at the north
edge. Each macro has a keep-out of 10 um, widened to 20 um on its pin side.

=============== =========== ====================================== ==========
macro           orientation placed at (um)                         pins face
=============== =========== ====================================== ==========
``u_replay_lo`` R90         (4.80, 7.56) to (141.77, 710.39)       east
``u_replay_hi`` R270        (738.07, 7.56) to (875.04, 710.39)     west
``u_ledger``    R90         (4.80, 907.20) to (123.58, 1,323.84)   east
=============== =========== ====================================== ==========

The placements are those that the floorplan check reports for the partition's
flow.

The width was first planned at 800 um. The plan's rule keeps the north strip
at least 400 um tall: (4W + 160 um) / 1.5, less the partition height and
40 um of margins. At 800 um the netlist below needs 517 rows, a partition
1,969.38 um tall, and the rule leaves a strip of about 231 um (an earlier
netlist left 189 um). The width was therefore raised to 880 um, and the
height follows from the netlist at 52% utilization.

========================= ============ ===============================================
edge                      pins         contents
========================= ============ ===============================================
partition, south          128          ``lane_rx_data``, ``lane_tx_data``, between the
                                       replay macros, lanes 0 and 1 west of the centre
partition, north          696          ``clk_core`` at the centre on Metal4, the scan
                                       pins spread by chain, and the receive and
                                       transmit buses, grants, credits, configuration,
                                       status, reset and test
top, south                512          lanes of each port, right below the
                                       partition's pins
top, north                1,331        fabric channels (1,224) at the centre, AXI4-Lite
                                       (107, ``axi_aclk`` first) at the west end
top, west                 21           ``clk_core`` at the southern end; resets, test
                                       and scan beside the north strip
========================= ============ ===============================================

Outline
-------

The partition's height follows from its netlist, every register counted as
its scan flop, at 52% utilization of the core by standard cells and macros.
The figures below come from the partition's flow (``make place-link_port``) on
the RTL of commit 3465b94: the synthesis log, the outline step of the
floorplan and the floorplan check. Synthesis of the RTL at commit 5db4956, the
last partition RTL change of release 1.1, gives the same cell and register
counts (Synthesis cell counts).

=================================================== ========================
item                                                figure
=================================================== ========================
cells after synthesis                               16,997
logic cells, without buffers and ties               16,257
registers                                           6,564
clock gates                                         17
cells and macros after the scan swap                801,917 um2
core                                                870.24 by 1,772.82 um,
                                                    469 rows
partition outline                                   880.00 by 1,787.94 um
utilization at the floorplan                        52.0%
utilization after placement                         51.4%
=================================================== ========================

The clock gating of release 1.2 (commit aec18e5) adds 11 registers and 27
clock gates. Its synthesis gives 16,868 cells, 16,144 logic cells, 6,575
registers and 44 clock gates. The outline stays frozen at 469 rows
(``FLOORPLAN_ROWS``), where that netlist takes 52.0% at the floorplan; sized
afresh at 52% it would have taken one row more and broken the locked die
area.

The plan's estimate was 17,000 to 19,000 cells and about 6,000 registers,
733,000 um2 of cells and macros, in an outline of 800 by 1,803 um. The
register count came out close, and the area of cells and macros 9% above
the estimate.

The top's synthesis of the RTL at commit 5db4956 gives 21,121 cells of its own
and 6,675 registers, 41% over the plan of 15,000 cells (Synthesis cell
counts). Almost all the registers are held by the four-entry output stages
and the input stages of the fabric channels, the pair and lookup registers,
the one transmit register that drove all four ports in that RTL (all 304 bits
wide), and the route table (256 entries of 6 bits, 1,536 flip-flops). The
count is within the sign-off ceiling of 45,000 cells, 1.5 times the 30,000 of
the top's limits. The RTL of commit 3cbd796 has a transmit register in each
port's stage instead (Top placement regions), and no synthesis of it is
recorded here yet.

The top's outline is made by its outline script from the partition's LEF.
The script places the four partitions at a pitch of 919.68 um, so the
channels are 39.68 um wide, sets them one row (11.34 um) above the die's south
edge to leave room for the lane buffer row, and sizes the die at 3:2. On the
LEF of 880 by 1,787.94 um it gives the die and strip below, which every routed
layout of the top carries (``lt-so-1`` and after).

=================================================== ========================
item                                                figure
=================================================== ========================
die                                                 3,689.28 by 2,459.52 um
core                                                from (4.80, 3.78) to
                                                    (3,684.48, 2,455.74) um
partition origins, south-west corners               x = 30.24, 949.92,
                                                    1,869.60 and
                                                    2,789.28 um, y = 11.34 um
channels                                            39.68 um
north strip                                         656.46 um
=================================================== ========================

The strip holds the top's 21,000 cells. The widest east-west cut through it
carries about 612 bus wires, the dispatch's transmit beat on its way to the
port stages and one pair's receive bus, and about 100 control wires, against
roughly 1,000 horizontal tracks on each of Metal3 and Metal5.

Top placement regions
---------------------

The top's logic that serves one port or one pair is placed in regions over the
partitions it serves, so that its wires to their north-edge pins stay short.
The regions are made after the pins are placed, and their instances are found
by hierarchical name.

=================== =================================== ==========================================
region              instances                           area
=================== =================================== ==========================================
``stage0`` to       ``u_stage0`` to ``u_stage3``:       a band over its partition, as wide as the
``stage3``          transmit register, credit return    partition and 150 um tall from the
                    register, configuration and         partitions' north edge
                    ``status_select`` copy
``pair_west``,      ``u_merge.u_pair_west``,            200 um tall, above the stage bands, over
``pair_east``       ``u_merge.u_pair_east``             the inner halves of the pair's two
                                                        partitions (ports 0 and 1, ports 3 and 2)
``read_hold``       ``u_axi_regs.read_hold``, the       200 by 150 um above the pair bands, centred
                    register read's hold register       on the channel between ports 1 and 2
=================== =================================== ==========================================

Everything else in the top has no region and is placed freely, pulled by the
placer toward the pins it connects to: the fabric pins at the centre of the
north edge and the AXI4-Lite pins at its west end. The read hold register has a
region from release 1.4 on, because the ``status_data`` bus of every port
meets it through the register read multiplexer. Beside the AXI4-Lite pins,
where the placer had put it, the path from ``u_port3`` took 5.20 ns of the
7.5 ns cycle (``rel-13``), more than the 150 MHz split of ``status_data``
allows (:doc:`specification`, Port budgets of the partition). The multiplexer
has no region and follows the register. The region script stops the
flow where a region finds no instance, where the bands do not fit in the north
strip, and where the four stages differ in instance count. The synthesis
script keeps registers that are equal to others, and four unequal stages would
mean that it had merged the copies (:doc:`design_review`, Review of the
north-edge plan, N3).

The regions are of the inclusive kind, which lets other cells share them, and
global placement does so. Detailed placement does not: in ``rel-3`` it moved
660 cells that belong to no region out of the bands, by up to 338 um
(:doc:`design_review`, B7). The bands therefore hold the stages' own cells and
little else.

Partition and stage reset nets
------------------------------

The partitions' ``rst_n`` pins are taken off the reset tree of the top's
registers after global placement and given a net of their own. An
sg13g2_buf_8 placed at the driver of the synchronized core reset drives that
net, and the repair after placement buffers it along its length. The top's
side of ``rst_n`` is then the synchronizer, its wire and those buffers. The
port stages' registers, which stand over their partitions, get nets of their
own in the same way, one for each reset that they use: the configuration
copies follow the register file's reset and the transmit and credit registers
the core's. Each net is driven by an sg13g2_buf_8, or an sg13g2_inv_8 where
the pins saw their reset inverted, beside that reset's driver. As leaves of
the tree of 10,000 registers, the configuration copies' reset had run through
about 55 buffers over 6,000 um of the strip and missed recovery in ``func150``
by 0.258 ns (trial ``tq-1``). The step traces every pin back through buffers
and inverters, leaves tied-off resets alone, and stops the flow where a
partition's pin is unconnected, the four partitions do not trace back to one
reset net, or no stage register is found.

Spare cells
-----------

Both levels carry clusters of spare cells from release 1.3 (the mix and their
ties are given in :doc:`specification`, Spare cells and metal revision). Each
cluster is 17 cells and 272 um2. The flow places one at the centre of each
field of a regular grid after global placement, moved east or west clear of
a macro or partition where the centre falls on one, and legalization then
moves its cells by a few microns. The check ``make spares-check`` (in the own
checks of ``make signoff``) holds every cluster to the mix, its inputs to the
low tie cells and its outputs open, and measures the distance from the centre
of every standard cell in the given areas to the centre of the nearest
cluster.

========= ================================================ ======== ======= =============
level     grid                                             clusters cells   reach limit
========= ================================================ ======== ======= =============
partition 5 columns by 9 rows over the core, fields of     45       765     150 um
          174 by 197 um
top       16 columns by 3 rows over the north strip,       48       816     250 um
          fields of 230 by 218 um
top       lane row: one cluster at each end of each        8        136     330 um
          partition's lane pin band, held in place
========= ================================================ ======== ======= =============

The lane row is one row of sites below the partitions. Under each
partition's 554 um pin band it holds a lane buffer at each port, one every
4.3 um, with gaps under 3 um, so no cluster fits in the band. The lane row's
clusters stand in the free stretches at the band's ends, each in one line of
71.5 um within a field of 76 um, and a buffer at the middle of a band lies
about 317 um from the nearest one, more than the 250 um asked for the top. The
lane row's clusters are placed FIRM, so that legalization moves other cells
round them: left free, their cells were scattered over several hundred microns
(``runs/spares_lane_row.rst``). A cluster placed in the band on release 1.2's
layout was split by legalization into cells up to 1,950 um apart.

Each bit of the top's metal revision has its open tie cell placed beside the
one in use.

Measured on release 1.4's final layouts by ``make spares-check`` (run
``rel-15``): in the partition 45 clusters, 765 cells and 12,247 um2, 2.00% of
the standard-cell area, the farthest of 26,639 cells 145.3 um from a
cluster; at the top 56 clusters, 952 cells and 15,241 um2, 1.52% of the
standard-cell area, the farthest of 43,346 cells in the north strip
160.4 um from one and the farthest of 985 in the lane row 316.3 um, a lane
buffer (``output10845``), inside the check's 330 um. The top's share fell
from 1.99% at the first layout of release 1.4 (``rel-14``), because the
request queues added 28% to its cell area while the grid stayed at 48
clusters over the north strip.

The lane row misses the 250 um that the plan asks. Under each partition the
row is a single row whose lane buffers leave gaps of 1.92 to 4.32 um, where no
spare flip-flop or multiplexer fits, and the row's Metal1 supply strap fills
the space between the row and the partition. A whole cluster outside a pin
band stands at least about 36 um beyond its end, so about 312 um is the best
that the floorplan allows. Three placements were tried: clusters at the band
ends (the release's), clusters in the channels between the partitions, and
fields on or inside the band ends, which lower the check's figure only by
spreading the small gates among the lane buffers (``runs/spares_lane_row.rst``).

Routed layouts
--------------

The figures are those of the run ``rel-3`` at commit 049fd0e, from the
sign-off runs of both levels (``so-11``, ``lt-so-10``), the project's own
checks (``oc-10``) and, for global routing, the flow's logs of the same run.

===================================== ============================ ============================
figure                                partition                    top
===================================== ============================ ============================
cell area                             582,649 um2                  754,014 um2
utilization, partitions as macros     53.5%                        78.2%
placed cells                          23,308                       32,838
antenna diodes                        not counted                  68: 4 from the antenna
                                                                   script, 64 from the
                                                                   router's repair
wire                                  1.79 m, 200,751 vias         5.01 m, 311,042 vias
hold buffers                          302, 0.67% of cell area      2,825, 4.04% of cell area
global route                          8 gcell edges over their     21 gcell edges over their
                                      adjusted capacity, with free adjusted capacity, with free
                                      tracks                       tracks
router violations                     0                            0
power, workload                       29.6 mW                      160.3 mW
===================================== ============================ ============================

The limit on hold buffers is 8% of the cell area at each level. Their classes
and how hold was closed are recorded in ``runs/hold_closure.rst``. No metal
fill was added at either level, since the fill is filler cells only.

Clock tree
----------

``clk_core`` enters on the west edge, 20 um north of the south-west corner,
beside the chip's clock generator. A trunk of sg13g2_buf_16 runs north up the
west margin, and a feeder runs east along the bottom of the north strip to its
centre, with a buffer about every 500 um on wires of twice the width and
spacing on Metal5 and TopMetal1. From the centre a spine runs west and east to
the clock pin of each partition at the middle of its north edge, the inner
branches padded to the depth of the outer ones. All of it is placed by the
flow's clock hook before the tree builder runs. Two taps split off at the
centre, one for the top's registers and clock gates and one for the clock
divider (Top clock tree).

The top's tree is built in two passes. The gated nets come first, of
buffers only, so that no clock net exceeds the fanout limit of 8, and the tree
of the register tap follows and counts the delay behind the gates, with
buffers of drive 4 and up at most 300 um apart. At 200 um, over release 1.3's
placement with the spare clusters, that tree was 16 to 22 cells deep, the
builder joined its far cells in chains, and one register came 1.0 ns after the
rest (1,165 ps of skew at the tree stage and a core skew of 1.381 ns flat in
``rel-7``); at 300 um it is 13 to 18 deep with 515 ps at the tree stage.
``clk_axi``
leaves the divider's clock mux into a tree built by the clock hook itself,
clusters of at most eight sinks by place, each behind an sg13g2_buf_16, and
those buffers clustered again up to the mux: 13 buffers in two levels for its
80 registers and the ``axi_aclk`` port buffer. The tree builder had given that
net six levels, about 0.7 ns at the slow corner.

The divider register ``u_clock_divider.phase`` is a core-domain sink and lies
inside the skew window like every other. After the tree is built, its tap is
moved from the centre onto the net of the register tree that arrives closest
below 0.15 ns before the mean of the top's core registers, as the tree stage
estimates them, and lies nearest, and buffers make up the rest. The routed
tree stretches that to about 0.2 ns. ``clk_axi``'s registers follow it by the
register's clock to output, the mux and their tree, and are reported as a
group of their own with that offset. The early side keeps part of the period
for the paths from ``clk_axi`` into ``clk_core`` (the held read address into
``read_hold``), which lose the offset, while the paths from ``clk_core`` into
``clk_axi`` (``read_hold`` into ``rdata``) gain it and are padded for hold.
Until release 1.3.1 the register was aimed 0.35 ns early. On the 150 MHz
trial ``t150-1`` it then came 0.32 ns before the top's mean on the routed
tree, the earliest core sink, and set the core skew at 0.603 ns, so the aim
is now 0.15 ns. In test mode the mux passes the divider's tap without the
register, and the ``clk_axi`` registers come about 0.3 ns earlier than in
functional mode. The register's data loads stand behind a buffer of their
own, so that the net from its output to the mux carries the clock alone. A
buffer that timing-driven placement puts on the register's output is taken
out before the tap is built.

The partitions' registers are aimed level with the top's registers, in two
steps (:doc:`design_review`, J1). After the tree, each partition pin is
delayed by buffers until its registers, at the latency of the partition's
slow view, come level with the top's registers as the tree stage estimates
them, less 0.47 ns (``TOP_TREE_ESTIMATE_ERROR``). That is how far the
estimate, on placement parasitics, lay above the global routes' figure on the
same layout of release 1.3 (4.062 against 3.587 ns, ``scripts/clock_estimates.tcl``).
After global routing the pins are aimed again on the global routes, with the
partitions 0.10 ns after the top's registers (``PARTITION_ROUTE_BIAS``), the
amount by which the global routes read the partitions' lag above sign-off's
extraction on that layout (+0.37 against +0.27 ns). The lane split then moves
each pin by whole buffers, one at a time on the fast corner's margins, until
the hold margins of the lane inputs and outputs are within 0.06 ns of each
other, but never more than 0.06 ns from the aim, and only then are setup and
hold repaired, so that the lane inputs are not padded for a margin that the
split gives back. The buffer next to each pin is sized among drives 4, 8 and
16 for the finer steps: a drive-2 buffer read 0.12 ns faster on the global
routes than routed (``t150-3``). The outer partitions' pins take no delay
buffer at all once aimed, since the spine's own depth brings them there.
Until release 1.3.1 the pins were aimed 0.15 ns before the top's registers
on the tree stage's estimate alone, and once routed the partitions came
0.30 ns after the top's registers, with a core skew of 0.682 ns. Flat timing
counts the die ports' constraints from the mean arrival over both levels, and
then read the fabric outputs' hold 0.155 ns worse than the top's own session,
so the top's post-route repair held them to 0.20 ns more than the constraints
ask. With the levels aligned the two agree within 0.05 ns, and the repair
holds them to the constraints (:doc:`design_review`, J2). It still repairs
every endpoint's setup to 0.3 ns in the functional modes. From release 1.3 the repair
after the clock tree leaves the lane wires alone for the same reason (their
nets are do-not-touch while it runs): until then it put a delay cell on most of
``u_port1``'s lane outputs, and with the spare clusters in the lane row those
cells, placed hundreds of microns from their buffers, overfilled the south
edge's tracks (global routing overflow of 1,498 in a trial at ad66476, 19 with
the lane wires left alone, where the lanes kept 0.23 to 0.26 ns of hold after
the split and needed no delay cell).

Each partition's tree is built once from its clock pin, in clusters of eight
sinks within 120 um and with a skew limit of 200 ps, and has 1,488 clock
buffers in 8 levels (the partition's flow in ``rel-3``). Its sinks are the 6,564 scan flops, the
eight lockup latches and the five clock pins of the three SRAMs, which are
balanced at the pin like the flops. The macros' own internal clock delay is
part of their timing arcs and is not balanced against.

The routed figures below are at the slow corner, from the flat clock report
of the run ``rel-3`` (``oc-10``, commit 049fd0e): both levels' routed netlists
with the partition in all four instances and the sign-off's parasitics of
both levels, in functional mode. A sink's insertion is the mean of its early
and late arrival.

==================================================== ================ ======================================
budget, slow corner                                  limit            as built
==================================================== ================ ======================================
insertion, clock pin to every register and macro     5.1 ns           3.435 to 4.058 ns over the core
                                                                      domain; ``clk_axi`` registers 4.399
                                                                      to 4.469 ns
top clock pin to the partitions' clock pins          2.9 ns           2.701 to 2.726 ns (late arrival)
skew over the four partitions, the top and every     0.7 ns           0.623 ns, the divider register
macro clock pin                                                       included
skew inside a partition, macro pins included         0.3 ns           0.321 ns, over the plan's figure
spread of the four partition pins after balancing    0.1 ns           0.025 ns
top registers against the partitions' range          none             3.435 to 4.049 ns against 3.718 to
                                                                      4.058 ns
margin to the insertion limit                        0.3 ns           0.631 ns at the latest ``clk_axi``
                                                                      register
==================================================== ================ ======================================

The 20 SRAM clock pins arrive at 3.718 to 3.774 ns, and the earliest core
sink is the divider register, at 3.435 ns, 0.395 ns before the mean of the
top's registers. The ``clk_axi`` registers come 0.499 ns after the core mean
in func and 0.173 ns in shift and capture, where the mux bypasses the
register. The skew inside each instance is 0.321 ns in the flat report, over
the 0.3 ns planned for the partition's tree, while the core skew over all
sinks stays within 0.7 ns. The partition's own tree report gives 231 ps of
skew at the clock tree stage (``rel-3``), and the cause of the remainder was
not traced. At the fast corner the core domain arrives at up to 1.861 ns with
a skew of 0.323 ns, and the ``clk_axi`` offset is 0.179 ns. The largest clock
slew is 0.290 ns, at the input of the tree buffer ``clkbuf_0__01414_``.
The sign-off's ``clocks`` check passes on this layout (``lt-so-10``),
with a latency of 4.450 ns that is taken at the ``clk_axi`` registers and a
port skew of 0.471 ns. The partition's sign-off gives 1.418 ns of latency, 0.200 ns
of skew and 0.129 ns of port skew (``so-11``).

Power grid
----------

The partition routes signals on Metal2 to Metal5, and Metal1 carries only the
cells' pins and the rails. Its grid is Metal1 rails, 0.44 um wide along every
row, joined by via stacks to TopMetal1 straps 4.0 um wide at a 50 um pitch,
which are its supply pins. Metal5 carries straps only over the macros. The
turned macros' Metal4 supply pins run east and west, so each gets a Metal5
stripe laid along it, and the TopMetal1 straps cross the stripes. The plan had
Metal5 straps over the whole core as well, but a Metal5 strap running along a
rail cut off that rail's via stacks, so the core grid goes from Metal1 to
TopMetal1 directly. Over the macros Metal5 is therefore the only layer left
for signals.

The top routes signals up to TopMetal1. Its own grid is Metal1 rails and
TopMetal1 straps 2.2 um wide at a 75.6 um pitch, and it carries power on
TopMetal2 straps 10 um wide at a 60 um pitch, which cross and join the
partitions' TopMetal1 pins. Every gap between the TopMetal2 straps is 20 um,
well over the 5 um that the kit's rule TM2.bR asks between TopMetal2 lines
that run side by side for over 50 um where one of them is wider than 5 um. A
check after the grid step measures every TopMetal2 shape (special wires,
signal wires and pins) against every one wider than 5 um, and stops the top's
flow where a pair breaks that rule.

The lane buffer row below the partitions is fed by its Metal1 rails. Each
partition obstructs Metal1 to TopMetal1 from 3.78 um above the row, so the
rails first met the grid only in the channels and the margins, about 920 um
apart. Metal1 straps now widen the row's VDD rail up to 0.34 um short of each
partition, to 3.8 um in all, and its VSS rail down to 1 um from the die edge,
to 3.2 um in all, so that the row is fed along its whole length. Metal1 is no
routing layer at the top, and straps on Metal5 were rejected, since they took
the horizontal tracks that the lane wires need to reach the partition pins
(``lt-grt-4``, global routing failed).

The static IR drop is at most 3% of the supply on each rail. Because the
drops of the two levels add, it is shared as 2.0% inside the partition, from
its TopMetal1 pins, and 1.0% in the top, from its TopMetal2 straps to the
partitions' pins.

=========== ============ ============ =================== ==========
level       rail         share        static drop         run
=========== ============ ============ =================== ==========
partition   worst        2.0%         0.06%               ``so-2``
top         VDD          1.0%         1.80%, lane row     ``lt-so-1``
                                      before the straps
top         VDD          1.0%         0.48% (5.7 mV)      ``lt-ir-1``,
                                                          ``lt-so-2``
top         VSS          1.0%         0.25%               ``lt-ir-1``
=========== ============ ============ =================== ==========

The grid check passes on the strapped layout, and the TopMetal2 spacing check
still finds no pair of wide lines closer than 5 um (``lt-ir-1``).

Scan and clock gating
---------------------

Scan is full scan. The partition's registers are swapped for scan flops after
the floorplan, and after global placement they are stitched by location into
eight chains of equal length (821 or 822 flops in ``rel-15``). Each chain ends in a sg13g2_dllrq_1
lockup latch, open while the last register's clock is low, so that the next
segment may be clocked later. The latch reaches ``scan_out`` through an AND
gate with ``test_mode`` and an sg13g2_buf_4 placed under the port, so
``scan_out`` is 0 in the functional mode and every switching port has a
buffer. The gate and the buffer are kept from repair (Partition scan outputs
in functional mode). ``scan_en`` reaches every register through a buffer tree
(939 buffers in 4 levels in the placed partition). The SRAMs are not on the
chains.

Each top chain runs from ``scan_in`` through ports 0, 1, 2 and 3, as the RTL
connects them, and then through the top's own segment to ``scan_out``, so
that every partition pin keeps its RTL connection and only the ``scan_out``
ports are rewired. Every flip-flop of the top, whatever its drive, is swapped
for its scan twin at the floorplan and again before stitching, since a repair
in between may size a register to a plain flip-flop; the stitch stops on any
flip-flop that has no twin. The registers (10,073 in ``rel-15``) are stitched
by location after global placement into eight segments after port 3 (1,259 or
1,260 flops in ``rel-15``). Each segment takes a horizontal band of the
north strip and runs from east to west, from the scan output of ``u_port3``,
whose lockup latch ends the partition's chain, toward the scan pins on the west
edge. A band's ``clk_axi`` registers (80 in all), which come later than the
core registers, are stitched after its ``clk_core`` registers, so that a chain
crosses from ``clk_core`` to ``clk_axi`` once. A lockup latch after the last
register, placed beside the ``scan_out`` pin, reaches the port through an AND
gate with ``test_mode`` and the port's buffer, both beside it too, so that the
long wire from the band has the latch's half period. The post-route repair in
shift removes any inverters that earlier repairs strung between the AND gate
and the pin and keeps one buffer there. ``scan_en`` drives the top's scan
enables, its clock gates and the four partitions through a tree of
sg13g2_buf_4 in clusters of eight, 956 buffers in four levels (Top scan
segment).

Registers that hold in most cycles are clocked through ``link_clock_gate``,
the wrapper of the kit's sg13g2_slgcp_1. The partition has 44 gates and the
top 58. The 16 gates of release 1.1 in the partition and the 19 in the top
take ``scan_en`` as their test enable, and the 28 and 39 gates added in
release 1.2 take ``scan_en | test_mode``, so every gated register shifts in
scan. The gates, their enables and registers are listed in
:doc:`specification` (Clock gating).

In capture, with ``scan_en`` low and ``test_mode`` high, the gates of
release 1.2 stand open and every register behind them loads at each capture
edge. Among them, the deskew rows, the receive framer's words, both CRC
registers and the ledger's allocation registers load where release 1.1
shifted them or loaded them only under their own conditions. The gates of
release 1.1 follow their enables. Eight of them were narrowed in release 1.2,
so in capture the output stages' entries load only a beat that is stored
behind the head, and the input stages' skid registers only a beat offered
behind a valid head. No pattern set exists in the project, so no check
depends on these values.

The clock trees of release 1.2 are built over the gates at both levels. The
top's tree builder calls take buffers of drive 4 to 16 only, since with most
of the top's registers behind gates the tap tree's balancing chains of the
smallest buffer ran slow once routed. The flat clock report of ``oc-11``
gives the core domain an insertion of up to 4.352 ns and a skew of 0.529 ns
at the slow corner (0.274 ns fast), and the ``clk_axi`` registers up to
5.038 ns. Figures under Clock tree that name ``rel-3`` are those of release
1.1.
