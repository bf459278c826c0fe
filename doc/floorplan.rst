Floorplan
=========

The die is a 3:2 rectangle. The four port partitions stand in a row along the
south edge, facing the PHY row, port 0 westmost, with plain channels of at
most 40 um between them. The top's logic fills the north strip toward the
fabric, which must stay at least 400 um tall. A west margin of 30.24 um holds
the clock trunk's buffers and the west pins beside port 0, and the east margin
is 19.68 um.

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
floorplan and the floorplan check.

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

The plan's estimate was 17,000 to 19,000 cells and about 6,000 registers,
733,000 um2 of cells and macros, in an outline of 800 by 1,803 um. The
register count came out close, and the area of cells and macros 9% above
the estimate.

The top's synthesis (``make synth-link_top``, same RTL) gives 21,156 cells of
its own and 6,675 registers, against a plan of 15,000 cells. The four-entry output stages
and the input stages of the fabric channels, the pair, lookup and transmit bus
registers (all 304 bits wide) and the route table (256 entries of 6 bits,
1,536 flip-flops) hold almost all the registers. The count is within the top's
ceiling of 30,000 cells in its sign-off limits.

The top's outline is made by its outline script from the partition's LEF. The
script places the four partitions at a pitch of 919.68 um, so the channels are
39.68 um wide, and sizes the die at 3:2. Run with ``tclsh`` on the LEF of
880 by 1,787.94 um, it gives a die of 3,689.28 by 2,459.52 um and a north
strip of 660 um. The floorplan check of the partition applies the plan's
coarser rule above, which gives a die of about 3,680 by 2,453 um and a strip
of 625 um. The top's floorplan in the build was last made from the earlier
placeholder view of 800 by 1,800 um and has not been run on this outline.

The strip holds the top's 21,000 cells. The widest east-west cut through it
carries about 612 bus wires, the transmit bus and one pair's receive bus, and
about 100 control wires, against roughly 1,000 horizontal tracks on each of
Metal3 and Metal5.

Clock tree
----------

``clk_core`` enters at the southern end of the west edge, beside the chip's
clock generator. A trunk runs north along the west margin, and a spine runs
east along the north strip to the centre of the partition row and then splits
west and east. Both are placed by script, with sg13g2_buf_16 at most 500 um
apart on wires of double width and spacing, because the tree builder's
default spacing would spend the whole insertion budget on the wire to port 3.
The inner partitions' branches are padded to the outer ones' depth. The spine
feeds the top's registers and each partition's clock pin at the middle of its
north edge. The 304-bit buses between a partition and the top therefore have
both ends near the spine and share most of their clock path.

Each partition's tree is built once, from its clock pin, and balances the
clock pins of its three macros at the pin, like its flip-flops. The macros'
own internal clock delay is part of their timing arcs and is not balanced
against. The top balances the four partition pins against the latency that
the partition's timing view gives, and places its own registers, the divider
and the AXI4-Lite block's ``clk_axi`` tree at the same mean arrival.

==================================================== ================
budget, slow corner                                  limit
==================================================== ================
insertion, clock pin to every register and macro     5.1 ns
top clock pin to port 3's clock pin, 4.8 mm          2.9 ns
partition pin to its registers and macro pins        1.9 ns
margin                                               0.3 ns
skew over the four partitions, the top and every     0.7 ns
macro clock pin
skew inside a partition, macro pins included         0.3 ns
spread of the four partition pins after balancing    0.1 ns
top registers against the partitions' range          0.15 ns each side
==================================================== ================

The split of the insertion and the skew between the levels is a plan. The
trunk script has been run only on the placed top with the placeholder
partition views (at commit 60ce428), where the four partition clock pins
arrived within 38 ps of each other at the slow corner. It is not yet a stage of the flow, and neither
level has a clock tree yet, so no insertion or skew has been measured. The
clock report will give insertion and skew for each instance and at every
macro clock pin.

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
well over the 5 um that the kit's rule TM2.bR asks of lines wider than 5 um
running side by side for over 50 um. A check after the grid step stops the
top's flow where wide TopMetal2 lines break that rule.

The static IR drop is at most 3% of the supply on each rail. Because the
drops of the two levels add, it is shared as 2.0% inside the partition, from
its TopMetal1 pins, and 1.0% in the top, from its TopMetal2 straps to the
partitions' pins. No IR drop has been measured yet.

Scan and clock gating
---------------------

Scan is full scan. The partition's registers are swapped for scan flops after
the floorplan, and after global placement they are stitched by location into
eight chains of 820 or 821 flops each. Each chain ends in a sg13g2_dllrq_1 lockup latch, open while
the last register's clock is low, so that the next segment may be clocked
later. The latch reaches ``scan_out`` through an AND gate with ``test_mode``,
so ``scan_out`` is 0 in the functional mode. ``scan_en`` reaches every
register through a buffer tree (939 buffers in 4 levels in the placed
partition). The SRAMs are not on the chains.

Each top chain runs from ``scan_in`` through the top's own segment and then
through ports 0, 1, 2 and 3 to ``scan_out``. The top's segment is stitched in
the top's flow, which does not do it yet, so the top's chains now run through
the four partitions only.

Wide registers that load rarely are clocked through ``link_clock_gate``, the
wrapper of the kit's sg13g2_slgcp_1 with ``scan_en`` as its test enable, so
that every gated register shifts in scan. The partition has 17 gates, on its
receive buffers, the receive framer's word register, the transmit queue
entries and the transmit framer's frame registers (:doc:`partition`, Clock
gates). The top has 16, on its 304-bit banks: the heads and skid registers of
the two input stages, the heads and entries of the two output stages, the two
pair registers, the lookup stage and the transmit bus register.
