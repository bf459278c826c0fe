Integration
===========

Qena-LNK is delivered to chip integration as one hardened block,
``link_top``, which contains the port partition ``link_port`` placed four
times (``u_port0`` to ``u_port3``, port 0 westmost). The block sits between
the PHY row on its south side and the fabric on its north side. Its ports,
formats and registers are given in :doc:`interface`, and its clocks, modes,
resets and budgets in :doc:`specification`. This page gives what the chip must
supply and respect, with the figures of the run ``rel-2``, one ``make signoff`` from an empty
build folder at commit bd2801e, in which both levels end SIGNOFF PASS
(``so-9``, ``lt-so-8``) and the project's own checks pass (``oc-7``), and the
hand-off views written from that build (``ho-5``).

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

``LEVEL`` is ``link_port`` or ``link_top``. The pins of the two abstracts
(``ho-5``):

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
delays. The hand-off SDCs of ``ho-5`` give:

======== ================ ================ ================
corner   top, func (ns)   top, shift and   partition, func
                          capture (ns)     (ns)
======== ================ ================ ================
slow     3.704            3.710            1.493
typ      2.359            2.363            0.936
fast     1.614            1.617            0.619
======== ================ ================ ================

The delays in each SDC take the reference register's early arrival for
minimum and its late arrival for maximum delays. The tester clocks
``clk_core`` at 25 MHz in shift and capture and must apply the same latency
to its scan data.

The flat clock report of ``oc-7`` (both levels' routed netlists and the
sign-off's parasitics) gives the insertion over every register and SRAM clock
pin:

============================== ============ ============
figure                         slow (ns)    fast (ns)
============================== ============ ============
mean over the core domain      3.661        1.609
latest sink                    3.815        1.675
skew over the core domain      0.436        0.202
``clk_axi`` registers, offset  +0.881       +0.323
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
  measured by the testbench run ``+test=random_order`` at commit c844d93,
  which bounds the figure at 11.75 cycles.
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
   each, every segment ending in a lockup latch
#. the top's own segment, 833 or 834 flops, east to west along a band of the
   north strip, its ``clk_axi`` registers last
#. a lockup latch, then an AND gate with ``test_mode`` and a buffer beside the
   pin
#. ``scan_out[k]``

================== ================== =============== ================
chains             flops              lockup latches  run
================== ================== =============== ================
0, 2, 4, 6         4,114              5               ``oc-7``
1, 3, 5            4,118              5               ``oc-7``
7                  4,119              5               ``oc-7``
================== ================== =============== ================

The scan shift simulation of ``oc-7`` shifted a pattern through all eight
chains of the routed netlists with no mismatch. ``scan_out`` is 0 while
``test_mode`` is low. The modes are given in
:doc:`specification` (Modes). The SRAMs are not on the chains, and their BIST
inputs are tied off, since memory test belongs to the chip's memory test flow.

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
partition   2.0%      its TopMetal1 pins VDD 0.040%, VSS 0.060%       ``so-9``
top         1.0%      its TopMetal2      VDD 0.53% (6.3 mV),          ``lt-so-8``
                      straps             VSS 0.31%
=========== ========= ================== =========================== ==============

The chip's own drop up to the straps is not part of these shares and belongs
to the chip's budget.

Chip straps on TopMetal2 next to the block's must keep the kit's rule
TM2.bR: two TopMetal2 lines wider than 5 um that run side by side for over
50 um stand at least 5 um apart. The block's own straps keep 20 um between
them.

Power
-----

Sign-off computes power at the typical corner with the activity of the
testbench's sustained workload, in function:

=========== ============ ============
level       power (mW)   run
=========== ============ ============
link_top    165.8        ``lt-so-8``
link_port   31.2         ``so-9``
=========== ============ ============

The top's figure contains the four partitions. Sign-off leaves glitch power
out, since the activity comes from a simulation without cell delays. Shift
and capture power were not computed.

Partition budgets
-----------------

One set of budgets holds for all four instances (:doc:`specification`, Port
budgets of the partition). The budgets count from the partition's mean clock
arrival and every minimum is 0 ns:

======================== ============= ============== ======================
partition ports          input, max    output, max    shift and capture
======================== ============= ============== ======================
``lane_rx_data``         4.25 ns                      40% of the period
``lane_tx_data``                       4.25 ns        40% of the period
every north-edge port    3.75 ns       3.75 ns        40% of the period
======================== ============= ============== ======================

The flat timing of ``oc-7`` (commit bd2801e, on the sign-off's parasitics of
both levels) gives the worst setup and hold slack through each instance's
ports, by class of port, in every mode at the slow and fast corners. The
table was written by ``scripts/port_slack_table.tcl`` from the port slack
tables of the six flat timing reports. The north-edge inputs of ``u_port2``
and ``u_port3`` and the north-edge outputs of ``u_port0`` bind setup in func
at the slow corner (about 0.20 ns), and the lane inputs of ``u_port3`` bind
hold at the fast corner (0.110 ns). The scan ports of ``u_port1`` to ``u_port3``
are driven by the partition before them and are constant in func.

======== ========= ============ ============ ============ ============ ============ ============
instance ports     func slow    func fast    shift slow   shift fast   capture slow capture fast
                   setup (ns)   hold (ns)    setup (ns)   hold (ns)    setup (ns)   hold (ns)
======== ========= ============ ============ ============ ============ ============ ============
u_port0  lanes-in  1.930        0.170        21.429       0.171        21.429       0.171
u_port0  lanes-out 2.460        0.241        21.962       0.241        21.961       0.241
u_port0  north-out 0.209        0.582        32.709       0.582        32.709       0.582
u_port0  north-in  0.607        0.466        18.478       0.466        18.478       0.466
u_port0  scan      1.645        0.161        17.229       0.161        17.229       0.161
u_port1  lanes-in  2.346        0.168        21.845       0.169        21.845       0.169
u_port1  lanes-out 2.475        0.230        21.977       0.229        21.977       0.229
u_port1  north-out 1.657        0.225        34.157       0.225        34.157       0.225
u_port1  north-in  0.859        0.470        18.210       0.471        18.210       0.470
u_port1  scan      none         none         17.229       20.507       17.229       20.507
u_port2  lanes-in  2.262        0.165        21.760       0.165        21.760       0.165
u_port2  lanes-out 2.441        0.237        21.942       0.237        21.942       0.237
u_port2  north-out 1.639        0.231        34.139       0.231        34.139       0.231
u_port2  north-in  0.201        0.447        17.660       0.447        17.660       0.447
u_port2  scan      none         none         17.241       20.443       17.241       20.443
u_port3  lanes-in  2.295        0.110        21.793       0.110        21.793       0.110
u_port3  lanes-out 2.550        0.249        22.052       0.249        22.052       0.249
u_port3  north-out 0.877        0.526        33.377       0.526        33.377       0.526
u_port3  north-in  0.202        0.671        17.860       0.671        17.860       0.671
u_port3  scan      none         none         17.444       20.210       17.444       20.210
======== ========= ============ ============ ============ ============ ============ ============

The lane row between the die pin and the partition pin takes at most 1.055 ns
in (``u_port0``) and 1.019 ns out (``u_port2``) at the slow corner, inside
the 1.25 ns that the lane budgets leave above the die pins' 3.0 ns. On the
north edge the top takes more than the 3.75 ns that the partition leaves it on
several groups (up to 5.77 ns on ``tx_data`` into ``u_port3``), while the
partition's side of the same bits is short enough that every path meets
timing flat (:doc:`specification`, Port budgets of the partition, and
:doc:`design_review`, B3). A chip that moves the block's pins or places
logic between the partition and the top is not covered by these budgets.

Routing
-------

The block routes signals on Metal2 to TopMetal1 and carries power on
TopMetal2. The partitions inside route signals on Metal2 to Metal5 and take
their supply on TopMetal1. Chip routing over the block is not provided for
below TopMetal2: its abstract obstructs Metal1 to TopMetal1 over the whole
outline. On TopMetal2 the chip may route between the block's straps, keeping
the kit's spacing to them.
