Integration
===========

Qena-LNK is delivered to chip integration as one hardened block,
``link_top``, which contains the port partition ``link_port`` placed four
times (``u_port0`` to ``u_port3``, port 0 westmost). The block sits between
the PHY row on its south side and the fabric on its north side. Its ports,
formats and registers are given in :doc:`interface`, and its clocks, modes,
resets and budgets in :doc:`specification`. This page gives what the chip must
supply and respect.

These notes describe release 1.4, the build of run ``rel-15`` at commit
227ddba: both levels laid out from the RTL on new base layers and closed in
``func150`` (``clk_core`` at 6.667 ns). Every measured figure stands in a
table generated from that build's reports by ``make -f scripts/checks.mk
integration-tables``, which names the build folder (``INTEGRATION_BUILD``)
and its runs (``INTEGRATION_RUNS``) and fails on a missing report or figure
or a line it cannot parse. The static drop at shift power is read from the
same build (``make shift-ir``, run by ``make power-reports``). The hand-off
views of that build were written from a clone of commit 12acd5b, which adds
the release run's recorded figures to 227ddba, and the tables name that
commit.

.. include:: integration/runs.rst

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
``LEVEL.MODE.CORNER.sdc``   constraints of each mode (func, func150, shift, capture) and corner, every budget a
                            plain delay against the mean clock arrival of that corner; each file stands
                            alone
``clock_report.txt``        insertion and skew per instance, top and SRAM clock pin, from the flat timing
``logs/``                   the sessions that wrote the constraints and the top's views
=========================== ============================================================================

``LEVEL`` is ``link_port`` or ``link_top``. The two abstracts, as read from
the hand-off views:

.. include:: integration/abstracts.rst

The top's abstract obstructs its whole outline on the layers given and leaves
TopMetal2 free but for its supply straps, which are its pins, since no signal
wire uses that layer. The top's timing model is written from both levels'
netlists with the sign-off's parasitics of the corner. Neither the abstract's
pins against the layout nor the timing model against flat timing were
compared on this build. Both comparisons were made on earlier layouts only
and are not repeated by the hand-off run. A timing model cannot carry a divided clock, so the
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
delays. It is the mean clock arrival at the level's own registers, taken on
the sign-off's parasitics of the corner:

.. include:: integration/clock_latency.rst

The delays in each SDC take the reference register's early arrival for
minimum and its late arrival for maximum delays. The tester clocks
``clk_core`` at 25 MHz in shift and capture and must apply the same latency
to its scan data.

The flat clock report (both levels' routed netlists and the sign-off's
parasitics) gives the insertion over every register and SRAM clock pin in
func:

.. include:: integration/clock_flat.rst

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew. The
top's hand-off SDC takes the mean over the top's own registers, which the
table gives beside the mean over the whole core domain. The latency to supply
is the one that the hand-off SDC of the corner states.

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
  one frame every 8 cycles on every port (:doc:`interface`, Top ports). The
  block holds up to four requests for each port beyond its lookup stage, two in
  the port's transmit queue and two in a request queue in the top. A beat for a
  port whose request queue is full waits in the lookup stage and holds up the
  beats for the other ports. In random port order the slowest port therefore
  sends new frames at a lower rate, which the testbench run
  ``+test=random_order`` measures in sign-off's bench step and bounds at 11.00
  cycles per frame (table below). The bound holds only under that run's answer
  times, lane latency and skew, traffic mix and window, which the interface
  gives. Under other conditions the rate in random port order depends on them
  and is not bounded. Beats for a port whose link is dead hold up the other
  ports in the same way until that port leaves up (:doc:`specification`, case
  S3).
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

.. include:: integration/bench.rst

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
#. ``u_port0``, ``u_port1``, ``u_port2`` and ``u_port3``, every segment
   ending in a lockup latch
#. the top's own segment, east to west along a band of the north strip, its
   ``clk_axi`` registers last
#. a lockup latch, then an AND gate with ``test_mode`` and a buffer beside the
   pin
#. ``scan_out[k]``

Each chain thus holds five lockup latches. The own checks trace the chains
in both levels' final databases and shift a pattern through all eight in a
simulation of the routed netlists, comparing every bit at ``scan_out``:

.. include:: integration/scan_chains.rst

``scan_out`` is 0 while ``test_mode`` is low. The modes are given in
:doc:`specification` (Modes). The SRAMs are not on the chains, and their BIST
inputs are tied off, since memory test belongs to the chip's memory test flow.

Every clock gate opens while ``scan_en`` is high, so every gated register
shifts. In capture the gates added in release 1.2 stand open on
``test_mode``, and every register behind them loads at each capture edge.
The gates of release 1.1 take ``scan_en`` alone and follow their functional
enables in capture. The gates, their test enables and the registers that they
serve are listed in :doc:`specification` (Clock gating).

Power grid
----------

The block takes ``VDD`` and ``VSS`` on its TopMetal2 straps, 10 um wide at a
60 um pitch with 20 um gaps, which cover the whole block and are its supply
pins. The chip's grid must connect to every strap on TopMetal2.
The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. Sign-off computes each level's drop at its workload power,
and ``make shift-ir`` computes it at scan shift power with the shift activity
on the same final layouts, at the typical corner:

.. include:: integration/ir_drop.rst

The chip's own drop up to the straps is not part of these shares and belongs
to the chip's budget.

Chip straps on TopMetal2 next to the block's must keep the kit's rule
TM2.bR: two TopMetal2 lines that run side by side for over 50 um stand at
least 5 um apart where one of them is wider than 5 um. The block's straps are
10 um wide, so the rule applies to every chip line that runs beside one of
them, narrow ones included. The block's own straps keep 20 um between them.

Power
-----

Power is given at the typical corner (1.20 V, 25 C) for three uses of the
block. The workload is sign-off's, with the activity of the testbench's
sustained run in function. Idle has the four links trained and no fabric or
AXI4-Lite request. Shift is scan shift at 25 MHz with random data in every
chain. Idle and shift are computed by ``make mode-power`` from simulations of
the final netlists of their own, with sign-off's typical parasitics
(run record Idle and scan shift power). The top's figures contain the four
partitions. The share of registers behind a clock gate comes from the
breakdown of sign-off's workload power by unit and class.

.. include:: integration/power.rst

Shift can take more than the workload, since the clock gates stand open in
test mode and every register shifts. Its static drop is therefore computed
with the shift activity itself (Power grid). It is the drop of the mean
current over the shift window, and the peak current of a shift edge, at which
every register of the chains switches at once, is not counted. Sign-off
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
``lane_rx_data``         4.00 ns                      40% of the period
``lane_tx_data``                       4.25 ns        40% of the period
north-edge groups        1.50 to 3.00  1.75 to 5.15   40% of the period
                         ns            ns
scan and test pins       3.25 ns       3.25 ns        40% of the period
======================== ============= ============== ======================

The same budgets in nanoseconds hold in ``func`` and ``func150``.

The budget of each north-edge group and its derivation are given in
:doc:`specification` (Port budgets of the partition). Every minimum is 0 ns
but that of the lane inputs. The partition's constraints hold the lane inputs
0.3 ns beyond the die pins' minimum and pad them inside the partition, while
its sign-off configuration judges them at 0 ns.

Flat timing on the sign-off's parasitics of both levels gives the worst setup
and hold slack through each instance's ports, by class of port, in every mode
at the slow and fast corners:

.. include:: integration/port_slack.rst

The port group that binds each column:

.. include:: integration/port_slack_worst.rst

The lane inputs keep the hold padding inside the partition. The scan ports of
``u_port1`` to ``u_port3`` are driven by the partition before them and are
constant in func.

The lane row between the die pin and the partition pin is measured at the
slow corner, and from release 1.4 on flat timing judges it in ``func`` and
``func150``. Each lane bit's row must stay within its allowance: the
partition's lane budget less the die pin's share of the mode, plus the
offset between the instance's mean clock arrival and that of the top's
registers for inputs, and less it for outputs (:doc:`specification`, Port
budgets of the partition). ``func`` binds, with the larger die share. On
release 1.2 ``u_port1``'s lane outputs took 1.343 ns, through delay cells of
the top's hold repair; from release 1.3 the lane wires are left out of the
repair after the tree, and no lane output has a delay cell.

.. include:: integration/lane_row.rst

On the north edge flat timing measures the top's share of each group at every
instance and judges it against the group's budget, with a margin of 0.5 ns
kept (:doc:`specification`, Port budgets of the partition, and
:doc:`design_review`, B3 and B8). The instance closest to its budget in each
group:

.. include:: integration/north_share.rst

A chip that moves the block's pins or places logic between the
partition and the top is not covered by these budgets.

Routing
-------

The block routes signals on Metal2 to TopMetal1 and carries power on
TopMetal2. The partitions inside route signals on Metal2 to Metal5 and take
their supply on TopMetal1. Chip routing over the block is not provided for
below TopMetal2: its abstract obstructs Metal1 to TopMetal1 over the whole
outline. On TopMetal2 the chip may route between the block's straps, keeping
the kit's spacing to them.

Spare cells and the revision register
-------------------------------------

From release 1.3 the block carries spare cells for changes in metal alone:
clusters of two inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, two
buffers and two scan flip-flops with reset, every input tied low, outputs
open, 45 clusters in each partition and 56 at the top (:doc:`floorplan`,
Spare cells). They are in the hand-off netlists and draw leakage alone. The
spare flip-flops are held in reset with no clock and are on no scan chain.

``REVISION`` (0x030, :doc:`interface`) reads the base-layer revision and
the metal revision, which is set by tie cells that a metal change can
rewire. Release 1.4 reads base revision 0x14 and metal revision 0. Its base
layers are new, so a chip that took release 1.3 or 1.3.1 takes every mask
of release 1.4.
