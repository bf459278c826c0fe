Integration
===========

Qena-LNK is delivered to chip integration as one hardened block,
``link_top``, which contains the port partition ``link_port`` placed four
times (``u_port0`` to ``u_port3``, port 0 westmost). The block sits between
the PHY row on its south side and the fabric on its north side. Its ports,
formats and registers are given in :doc:`interface`, and its clocks, modes,
resets and budgets in :doc:`specification`. This page gives what the chip must
supply and respect. The block is delivered at release 1.2: the run
``rel-5``, one ``make signoff`` from an empty build folder at commit bd4c4dc,
in which both levels end SIGNOFF PASS (``so-13``, ``lt-so-12``) and the
project's own checks pass (``oc-11``); the hand-off views were written from
that build (``ho-7``). The power section gives both releases. Figures that name
``rel-3``, ``so-11``, ``lt-so-10``, ``oc-10`` or ``ho-6`` are release 1.1's and
were not brought up to release 1.2 on this page; release 1.2's timing, clock,
drop and share figures are in ``runs/release.rst`` (Release 1.2) and in the
README.

Hand-off views
--------------

``make handoff`` (the hand-off target of the Makefile) writes every view of
both levels from the final databases and the sign-off runs of ``make signoff``
into ``build/handoff``, with a ``README.txt`` that lists each file and its
size. It stops where a layout, view or constraint file differs from the one
that the sign-off run read.

=========================== ============================================================================
file                        contents
=========================== ============================================================================
``LEVEL.gds``               layout; ``link_top.gds`` has the partitions and SRAMs merged in
``LEVEL.lef``               abstract: outline, pins, obstructions
``LEVEL.v``                 netlist of the final database
``link_top.def``            DEF of the final database, partitions as instances
``LEVEL.CORNER.lib``        timing model at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                            (1.32 V, -40 C) corner, with the scan arcs
``LEVEL.CORNER.spef``       parasitics that sign-off extracted at that corner
``LEVEL.MODE.CORNER.sdc``   constraints of each mode (func, shift, capture) and corner, every budget a
                            plain delay against the mean clock arrival of that corner; each file stands
                            alone
``clock_report.txt``        insertion and skew per instance, top and SRAM clock pin, from the flat timing
``logs/``                   the sessions that wrote the constraints and the top's views
=========================== ============================================================================

``LEVEL`` is ``link_port`` or ``link_top``. The pins of the two abstracts,
as written from the build of ``rel-3`` (``ho-6``: 1,864 signal pins on the
top's abstract and 824 on the partition's, and one pin for each supply):

========= ======================= ================================ ============ ==============
level     outline (um)            signal pins                      layers       supply pins
========= ======================= ================================ ============ ==============
link_top  3689.28 x 2459.52       1,331 north, 512 south, 21 west  Metal4 north VDD, VSS on
                                                                   and south,   TopMetal2
                                                                   Metal3 west
link_port 880 x 1787.94           696 north, 128 south             Metal2 and   VDD, VSS on
                                                                   Metal4 north TopMetal1
                                                                   Metal4 south
========= ======================= ================================ ============ ==============

The top's abstract matched its layout pin for pin, with no offset, when it
was compared once with the layout of ``lt-eco-2`` (``ho-1``, with the same
script). It obstructs Metal1 to TopMetal1 over its whole outline and leaves
TopMetal2 free but for its supply straps, which are its pins, since no signal
wire uses that layer. The top's timing model is written from both levels'
netlists with the sign-off's parasitics of the corner, and lies within 10 ps
of flat timing on the same parasitics at a lane, fabric and AXI4-Lite input
and output (``ho-4``). A timing model cannot carry a divided clock, so the
chip creates ``clk_axi_out`` on ``axi_aclk`` as ``link_top.func.CORNER.sdc``
does.

Pins
----

======== ======================================================= =========================================
edge     pins                                                    placement
======== ======================================================= =========================================
south    ``lane_rx_data_0`` to ``_3``, ``lane_tx_data_0`` to     Metal4, each right below the partition
         ``_3`` (512)                                            pin it is wired to, lane 0 westmost
north    ``fab_in_req_*``, ``fab_in_rsp_*``, ``fab_out_req_*``,  Metal4 at a 0.96 um pitch, centred on the
         ``fab_out_rsp_*`` (1,224)                               edge
north    ``axi_aclk`` and the AXI4-Lite channels (107)           Metal4 at a 0.96 um pitch from 20 um off
                                                                 the west end, ``axi_aclk`` first
west     ``clk_core``                                            Metal3, 20 um north of the south-west
                                                                 corner
west     ``rst_core_n``, ``rst_axi_n``, ``test_mode``,           Metal3 at a 4.2 um pitch, from 40 um above
         ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (20)   the partitions' north edge
======== ======================================================= =========================================

No pin lies on the east edge. Each lane pin reaches the partition pin above it
through one buffer in a row below the partitions and the hold padding that the
top's repair adds there, so the PHY sees that buffer on every lane pin.

Clock latency
-------------

The lane, fabric, reset and scan budgets count from the mean clock arrival at
the block's registers, not from the ``clk_core`` pin. The PHY's lane
registers, the fabric's registers on the fabric ports and the tester must
therefore be clocked with that latency: their clock edge must reach them that
long after the same edge reaches ``clk_core`` at this block's pin. A PHY or
fabric clocked at the root would see this block's outputs up to the whole
insertion delay late.

Each hand-off SDC states the latency of its corner in its comments and in its
delays, the mean clock arrival that sign-off reports for the level. On the
layouts of ``rel-3`` sign-off gives (``lt-so-10``, ``so-11``):

======== ================ ================ ================
corner   top, func (ns)   top, shift and   partition, func
                          capture (ns)     (ns)
======== ================ ================ ================
slow     3.829            3.833            1.418
typ      2.456            2.458            0.918
fast     1.696            1.698            0.631
======== ================ ================ ================

The delays in each SDC take the reference register's early arrival for
minimum and its late arrival for maximum delays. The tester clocks
``clk_core`` at 25 MHz in shift and capture and must apply the same latency
to its scan data.

The flat clock report of ``oc-10`` (both levels' routed netlists and the
sign-off's parasitics) gives the insertion over every register and SRAM clock
pin:

============================== ============ ============
figure                         slow (ns)    fast (ns)
============================== ============ ============
mean over the core domain      3.949        1.783
latest sink                    4.058        1.861
skew over the core domain      0.623        0.323
``clk_axi`` registers, offset  +0.499       +0.179
from the core mean, func
============================== ============ ============

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew. The
flat mean lies a little below the arrival that the hand-off SDC takes, since
the SDC takes the late arrival of its reference register. The latency to
supply is the one that the hand-off SDC of the corner states.

``axi_aclk``
------------

``axi_aclk`` is ``clk_axi``, ``clk_core`` divided by two inside the block, and
the AXI4-Lite master runs on it. Its budgets count from the ``axi_aclk`` pin.
Across resets it behaves as follows (:doc:`specification`, Resets, and
:doc:`interface`, Reset values):

=================================== ===============================================================
event                               ``axi_aclk``
=================================== ===============================================================
``rst_core_n`` falls                ends a high phase already begun, then stays low for the length
                                    of the reset
``rst_core_n`` released             first rising edge at ``clk_core`` edge 5, counting as edge 1
                                    the first edge that samples ``rst_core_n`` high
``rst_axi_n`` alone                 runs on
``test_mode`` high                  forwards the test clock on ``clk_core``, undivided
=================================== ===============================================================

The master must accept a clock that stops low and restarts in this way, and
it sees no short pulse. The AXI4-Lite port serves function only, since in
``test_mode`` the register file takes a write only every other cycle.

Resets
------

The rules are given in :doc:`specification` (Resets, Minimum lengths, Release
sequence, Reset of one domain alone). The chip drives both reset pins so that:

=============== ================ ======================================================================
reset           minimum low time chip's duty
=============== ================ ======================================================================
``rst_core_n``  30 ns            held low with ``clk_core`` running, so that the divider parks
``rst_axi_n``   30 ns            contains a rising edge of ``axi_aclk``; while a core reset stops
                                 ``axi_aclk``, stays low past ``clk_core`` edge 5 after the core
                                 release
=============== ================ ======================================================================

At power-up, assert both resets together while ``clk_core`` runs, release
``rst_core_n`` first and release ``rst_axi_n`` after the first rising edge of
``axi_aclk``. Either reset may be asserted alone at any time afterwards. The
fabric inputs are ready from ``clk_core`` edge 3, the links take beats from
edge 143 once each port has returned its first credits at edges 140 and 141,
and the route table is empty after every core reset, so software writes it
before traffic starts. In ``test_mode`` the reset pins drive the resets
directly.

Fabric duties
-------------

The block relies on the fabric for these rules.

* Offer the beats on ``fab_in_req`` to the ports in turn for the full rate of
  one frame every 8 cycles on every port (:doc:`interface`, Top ports). In
  random port order the slowest port sends a new frame every 10.84 cycles, as
  measured by the testbench run ``+test=random_order`` in sign-off's bench
  step of ``rel-3`` (``so-11``, ``lt-so-10``), which bounds the figure at 11.75
  cycles.
* Accept every response on ``fab_out_rsp``. Its ready must not wait on any
  request channel, because the shared pool has already covered each response.
* Answer every load received on ``fab_out_req`` with exactly one load or error
  response on ``fab_in_rsp``, carrying the node and tag as received. A port
  that restarts its link waits until every load it delivered has been
  answered, so an unanswered load keeps that link down.
* Drop the responses to every load received on ``fab_out_req`` before a core
  reset of this block, and expect no response to a load sent on
  ``fab_in_req`` before it.
* Match each response on ``fab_out_rsp`` to its load by the fabric's own tag.
  Its node is ``{3'b000, port, dest}`` of the route that carried the load,
  except for the error response to a load whose route was invalid.
* Send only load (2) and store (3) on ``fab_in_req``, and load response (4)
  and error response (5) on ``fab_in_rsp``. Any other request opcode is sent
  as a store, and any other response opcode as an error response.

Link partner and PHY
--------------------

The far end of each link is a port of the same design. The PHY hands the lanes
over on ``clk_core`` through its elastic buffers, clocked with the latency
above. The latency from this block's lane output pins to the far block's lane
input pins must be at most 4 cycles, and the skew between the four lanes of
one link at most 6 words (``DESKEW_DEPTH`` less 2), the limits for which the
sustained rate is derived (:doc:`specification`, Sustained rate).

Scan
----

Scan is full scan with clock gating, in eight chains that shift at 25 MHz on
the ``clk_core`` pin. Every chain runs in this order:

#. ``scan_in[k]``
#. ``u_port0``, ``u_port1``, ``u_port2`` and ``u_port3``, 820 or 821 flops
   each in ``oc-10``, every segment ending in a lockup latch
#. the top's own segment, 962 or 963 flops in ``oc-10``, east to west along a
   band of the north strip, its ``clk_axi`` registers last
#. a lockup latch, then an AND gate with ``test_mode`` and a buffer beside the
   pin
#. ``scan_out[k]``

================== ================== =============== ================
chains             flops              lockup latches  run
================== ================== =============== ================
0, 4, 6            4,242              5               ``oc-10``
2                  4,243              5               ``oc-10``
1, 3               4,246              5               ``oc-10``
5, 7               4,247              5               ``oc-10``
================== ================== =============== ================

The scan shift simulation of ``oc-10`` shifted a pattern through all eight
chains of the routed netlists with no mismatch. ``scan_out`` is 0 while
``test_mode`` is low. The modes are given in
:doc:`specification` (Modes). The SRAMs are not on the chains, and their BIST
inputs are tied off, since memory test belongs to the chip's memory test flow.

Every clock gate opens while ``scan_en`` is high, so every gated register
shifts. In capture the gates added in release 1.2 stand open on
``test_mode``, and every register behind them loads at each capture edge.
The gates of release 1.1 take ``scan_en`` alone and follow their functional
enables in capture. The gates, their test enables and the registers that they
serve are listed in :doc:`specification` (Clock gating). The chain lengths
above are those of release 1.1. Release 1.2 adds 11 registers to each
partition and 4 to the top, and its chains have not been stitched yet.

Power grid
----------

The block takes ``VDD`` and ``VSS`` on its TopMetal2 straps, 10 um wide at a
60 um pitch with 20 um gaps, which cover the whole block and are its supply
pins. The chip's grid must connect to every strap on TopMetal2.
The static IR drop limit of 3% per rail is shared between the levels, since
their drops add:

=========== ========= ================== =========================== ==============
level       share     from               measured                    run
=========== ========= ================== =========================== ==============
partition   2.0%      its TopMetal1 pins VDD 0.023%                   ``so-13``
top         1.0%      its TopMetal2      VDD 0.35%                    ``lt-so-12``
                      straps
=========== ========= ================== =========================== ==============

The chip's own drop up to the straps is not part of these shares and belongs
to the chip's budget.

Chip straps on TopMetal2 next to the block's must keep the kit's rule
TM2.bR: two TopMetal2 lines wider than 5 um that run side by side for over
50 um stand at least 5 um apart. The block's own straps keep 20 um between
them.

Power
-----

Power is given at the typical corner (1.20 V, 25 C) for three uses of the
block. The workload is sign-off's, with the activity of the testbench's
sustained run in function. Idle has the four links trained and no fabric or
AXI4-Lite request. Shift is scan shift at 25 MHz with random data in every
chain. Idle and shift are computed by ``make mode-power`` from simulations of
the final netlists of their own, with sign-off's typical parasitics
(``runs/mode_power.rst``). The top's figures contain the four partitions.

=========== ========= ============= ========== ============ =================
level       release   workload (mW) idle (mW)  shift (mW)   runs
=========== ========= ============= ========== ============ =================
link_port   1.1       29.60         15.38      20.70        so-11, mp-3
link_port   1.2       19.18         7.46       21.33        so-13, mp-4
link_top    1.1       160.34        79.61      113.13       lt-so-10, mp-3
link_top    1.2       103.68        34.51      117.04       lt-so-12, mp-4
=========== ========= ============= ========== ============ =================

In release 1.2 shift takes more than the workload at both levels, since the
clock gates stand open in test mode and every register shifts. The static
drop at shift power was not computed with the shift activity. Scaled from
sign-off's drop at the workload by the power, it is about 0.025% in the
partition (0.023% at 19.18 mW) and 0.40% at the top (0.35% at 103.68 mW),
inside the 2.0% and 1.0% shares; the scaling assumes that the current spreads
over the grid as in the workload, which shift does not guarantee. Sign-off
leaves glitch power out, since the activity comes from simulations without
cell delays, and so do the idle and shift figures. Capture power was not
computed.

Partition budgets
-----------------

One set of budgets holds for all four instances (:doc:`specification`, Port
budgets of the partition). The budgets count from the partition's mean clock
arrival, one for each north-edge group:

======================== ============= ============== ======================
partition ports          input, max    output, max    shift and capture
======================== ============= ============== ======================
``lane_rx_data``         4.25 ns                      40% of the period
``lane_tx_data``                       4.25 ns        40% of the period
north-edge groups        2.25 to 5.00  1.75 to 6.00   40% of the period
                         ns            ns
scan and test pins       3.75 ns       3.75 ns        40% of the period
======================== ============= ============== ======================

The budget of each north-edge group and its derivation are given in
:doc:`specification` (Port budgets of the partition). Every minimum is 0 ns
but that of the lane inputs. The partition's constraints hold the lane inputs
0.3 ns beyond the die pins' minimum and pad them inside the partition, while
its sign-off configuration judges them at 0 ns.

The flat timing of ``oc-10`` (commit 049fd0e, on the sign-off's parasitics of
both levels) gives the worst setup and hold slack through each instance's
ports, by class of port, in every mode at the slow and fast corners. The
table was written by ``scripts/port_slack_table.tcl`` from the port slack
tables of the six flat timing reports. The north-edge outputs of ``u_port0``
bind setup in func at the slow corner (1.015 ns, ``rx_valid``), and the lane
outputs bind hold at the fast corner (0.108 ns at ``u_port1`` in shift and
capture, 0.124 ns in func). The lane inputs keep 0.335 to 0.371 ns of hold,
the padding inside the partition. The scan ports of ``u_port1`` to ``u_port3``
are driven by the partition before them and are constant in func.

======== ========= ============ ============ ============ ============ ============ ============
instance ports     func slow    func fast    shift slow   shift fast   capture slow capture fast
                   setup (ns)   hold (ns)    setup (ns)   hold (ns)    setup (ns)   hold (ns)
======== ========= ============ ============ ============ ============ ============ ============
u_port0  lanes-in  1.773        0.348        21.273       0.348        21.273       0.348
u_port0  lanes-out 3.018        0.133        22.379       0.123        22.379       0.123
u_port0  north-out 1.015        0.388        33.515       0.388        33.515       0.388
u_port0  north-in  2.915        0.131        18.362       0.131        18.362       0.131
u_port0  scan      1.352        0.215        17.427       0.215        17.427       0.215
u_port1  lanes-in  1.770        0.371        21.270       0.371        21.270       0.371
u_port1  lanes-out 2.133        0.178        21.815       0.108        21.815       0.108
u_port1  north-out 1.384        0.364        33.883       0.364        33.884       0.364
u_port1  north-in  2.455        0.169        17.810       0.169        17.810       0.169
u_port1  scan      none         none         17.427       20.387       17.427       20.387
u_port2  lanes-in  1.775        0.362        21.275       0.362        21.275       0.362
u_port2  lanes-out 2.571        0.124        22.071       0.194        22.071       0.194
u_port2  north-out 1.808        0.390        34.308       0.390        34.308       0.390
u_port2  north-in  1.977        0.146        17.333       0.146        17.333       0.146
u_port2  scan      none         none         17.409       20.387       17.409       20.387
u_port3  lanes-in  1.788        0.335        21.288       0.335        21.288       0.335
u_port3  lanes-out 2.340        0.124        21.840       0.133        21.840       0.133
u_port3  north-out 1.613        0.407        34.113       0.407        34.113       0.407
u_port3  north-in  1.855        0.135        17.211       0.135        17.211       0.135
u_port3  scan      none         none         17.409       20.363       17.409       20.363
======== ========= ============ ============ ============ ============ ============ ============

The lane row between the die pin and the partition pin takes at most 0.279 ns
in and 0.890 ns out (``u_port1``) at the slow corner, inside the 1.25 ns that
the lane budgets leave above the die pins' 3.0 ns. On the north edge flat
timing measures the top's share of each group at every instance and judges it
against the group's budget. On the layout of ``rel-3`` every share is within
its budget, the closest ``rx_header`` at ``u_port0`` with 0.114 ns to spare
(:doc:`specification`, Port budgets of the partition, and :doc:`design_review`,
B3 and B8). A chip that moves the block's pins or places logic between the
partition and the top is not covered by these budgets.

Routing
-------

The block routes signals on Metal2 to TopMetal1 and carries power on
TopMetal2. The partitions inside route signals on Metal2 to Metal5 and take
their supply on TopMetal1. Chip routing over the block is not provided for
below TopMetal2: its abstract obstructs Metal1 to TopMetal1 over the whole
outline. On TopMetal2 the chip may route between the block's straps, keeping
the kit's spacing to them.
