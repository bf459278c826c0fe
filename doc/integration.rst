Integration
===========

Qena-LNK is delivered to chip integration as one hardened block, ``link_top``,
which contains the four hardened port partitions. It sits between the PHY row
on its south side and the fabric on its north side. This page gives what the
chip must provide and respect. The ports, formats and registers are in
:doc:`interface`, and the reasons behind the numbers in :doc:`specification`.

Hand-off views
--------------

The Makefile builds every view from the repository and the installed tools.
The partition's views are written from its final database by ``make views``
into ``build/link_port/views``, each corner's Liberty in a session of its own
and without the calling level's exported settings. The views that the top's
closing runs read were identical to that build (Top closing).

======================== ============================================================ ==========
view                     contents                                                     state
======================== ============================================================ ==========
partition LEF            abstract of ``link_port``: outline, pins, obstructions,      written
                         TopMetal1 supply pins
partition GDS            the routed partition with its three SRAM layouts merged      written
partition Liberty        timing models at the slow (1.08 V, 125 C), typical           written
                         (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, from the
                         functional constraints with the tree marked as built
partition netlist        Verilog netlist of the final database                        written
partition SPEF           extracted parasitics, one file for each corner's session,    written
                         all from the same nominal extraction
partition SDC            the functional constraints without their driving cells,      written
                         as the timing models read them
top GDS                  the assembled block, the four partitions merged              written
top netlist and DEF      final netlist and DEF of the routed block, partitions as     written
                         instances
top SDC                  constraints for the func, shift and capture modes            written
top LEF and Liberty      abstract and timing models of ``link_top``                   not yet
clock report             insertion and skew for each partition instance, the top      see Clocks
                         and every SRAM clock pin
======================== ============================================================ ==========

The SRAMs have timing views at all three corners, so no figure rests on a
typical-only model. The views step has not been run on the top, so no LEF or
Liberty of the whole block exists yet. The partition's Liberty views carry no
arc at ``scan_out`` and no setup check at ``scan_in``, and none at
``rx_header[47]``, which the partition drives 0, because they are written
from its functional constraints. The top's sign-off therefore still lists
those pins as unconstrained and their paths as unlisted crossings.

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

No pin lies on the east edge. Each lane pin reaches the partition pin above
it through one buffer in the row below the partitions, placed at its port
(Top routing, Lane ports). The PHY therefore sees that buffer and a short wire
on every lane pin, in front of the partition's own lane registers.

Clocks
------

``clk_core`` enters at the southern end of the west edge and should come from
the chip's clock generator placed beside that corner. It is 133 MHz in
function and 25 MHz from the tester in scan. The block's insertion delay from
the pin is at most 5.1 ns, with at most 0.7 ns of skew over all its registers
and SRAM clock pins.

The clock report gives the mean arrival at the registers on the lane and
fabric ports. ``make clock-report`` writes it to
``build/checks/clock_report.txt``, from the flat timing session of both
levels, for the slow and fast corners. No run of it on the routed top is
recorded. The flat clock arrival of the routed top (layout of ``lt-so-1``,
functional mode) gives these figures (Top clock tree, Flat clock arrival):

============================= ============== ==============
pins                          slow (ns)      fast (ns)
============================= ============== ==============
top registers                 4.153 to 4.371 1.781 to 1.992
partition registers           4.124 to 4.293 1.848 to 1.977
partition SRAM clock pins     3.995 to 4.044 1.793 to 1.864
divider register              3.095          1.457
============================= ============== ==============

The spread over all registers and SRAM clock pins is 0.376 ns at the slow
corner. The divider register is left out of it, because it is clocked about
1.1 ns early on purpose. Its tap is delayed so that the ``clk_axi``
registers, which lie behind the divider and its clock mux, come 0.2 ns after
the core registers. The divider register's data loads stand behind a cell of
their own, and hold is met in every mode and corner on the repaired layout
(``lt-so-2``). The
sign-off's skew over the top's registers with the divider register included is
1.180 ns. The later, repaired layout of the top was not measured this way.
Its sign-off (``lt-so-2``) gives a clock latency of 3.699 ns and a port skew
of 0.269 ns, and its ``clocks`` check passes.

The lane and fabric budgets below count from that mean arrival, not from the
clock pin. The PHY's lane registers and the fabric's registers on these ports
must therefore be clocked with the block's mean insertion delay, so that their
clock edges line up with the block's. A PHY or fabric clocked at the root
would see this block's outputs up to 5.1 ns late.

``axi_aclk`` is ``clk_core`` divided by two, forwarded from inside the block.
The AXI4-Lite master must run on it, and the AXI4-Lite budgets count from the
``axi_aclk`` pin. It stops low for the length of every core reset, after a
whole high phase, and restarts with a rising edge at the fifth ``clk_core``
edge, counting as the first the edge that samples ``rst_core_n`` high
(:doc:`interface`, Reset values). The master must accept a clock that stops
and restarts this way. The AXI4-Lite port serves function only. In
``test_mode`` the register file takes writes at every other edge of the test
clock, and software must not rely on it there.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (from the
``axi_aclk`` pin for the AXI4-Lite port). Each input is driven as by an
sg13g2_buf_4.

=========================== ============ ============= =========
ports                       input delay  output delay  load
=========================== ============ ============= =========
``lane_*``                  0 to 3.0 ns  0 to 3.0 ns   10 fF
``fab_*``                   0 to 3.75 ns 0 to 3.75 ns  20 fF
``axi_*``, of 15 ns         0 to 6.75 ns 0 to 6.75 ns  10 fF
resets, test and scan       0 to 3.75 ns 0 to 3.75 ns  10 fF
every port in scan modes    0 to 16 ns   0 to 16 ns    10 fF
=========================== ============ ============= =========

Resets
------

=============== ================== ============================================
reset           minimum low time   notes
=============== ================== ============================================
``rst_core_n``  30 ns              asynchronous assert, released inside after
                                   two ``clk_core`` edges; stops ``axi_aclk``
``rst_axi_n``   30 ns, and one     asynchronous assert, released inside after
                rising edge of     two ``axi_aclk`` edges
                ``axi_aclk``
=============== ================== ============================================

Every ``rst_axi_n`` pulse must contain a rising edge of ``axi_aclk``. While a
core reset stops ``axi_aclk``, an AXI reset asserted then must stay low past
the fifth ``clk_core`` edge after ``rst_core_n`` is released, where
``axi_aclk`` rises for the first time. At power-up, therefore, assert both
resets together while ``clk_core`` runs, release ``rst_core_n`` first, and
release ``rst_axi_n`` after that edge. Either reset may be asserted alone at
any time. A core reset alone clears all traffic, the configuration and the
route table, and restarts every link. An AXI reset alone clears only the
AXI4-Lite channel. In ``test_mode`` the reset pins drive the resets directly.

After ``rst_core_n`` is released, the fabric inputs are ready from the third
``clk_core`` edge, counted the same way, but beats for the links wait until
the ports have cleared their ledgers and returned their first transmit
credits at edge 140. Each link's first init frame leaves at edge 141. The
route table is empty after a core reset, so software writes it and any
configuration before traffic starts. Loads sent before the route is written
are answered with error responses, and stores are dropped and counted.

Fabric duties
-------------

The block relies on the fabric for these rules.

* Accept every response on ``fab_out_rsp``. Its ready must not wait on any
  request channel, because the shared pool has already covered each response.
* Answer every load received on ``fab_out_req`` with exactly one load or error
  response on ``fab_in_rsp``, carrying the node and tag as received. A port
  that restarts its link waits in quiesce until every load it delivered has
  been answered, so an unanswered load keeps that link down.
* Drop the responses to every load received on ``fab_out_req`` before this
  block's core reset asserted. The reset clears the block's count of delivered
  loads, and a late response could complete a newer load with the same link
  tag.
* Expect no response to a load sent on ``fab_in_req`` before a core reset of
  this block. Treat such loads as failed.
* Expect error responses, with zero data, to loads to an unrouted node or
  through a link that is not up. Stores there are dropped and counted.
* Match each response on ``fab_out_rsp`` to its load by the fabric's own tag.
  Its node is ``{3'b000, port, dest}`` of the route that carried the load, not
  the node of the load as sent, except for the error response to a load whose
  route was invalid.
* Send only load (2) and store (3) on ``fab_in_req``, and load response (4)
  and error response (5) on ``fab_in_rsp``. Any other request opcode is sent
  as a store, and any other response opcode as an error response.
* For the full rate of one frame per 8 cycles on every port, offer the beats
  on ``fab_in_req`` to the ports in turn. The channel has one input stage for
  all ports, and a beat for a port that holds no transmit credit waits at its
  head and holds up every beat behind it (:doc:`specification`, Sustained
  rate).

Link partner and PHY
--------------------

The far end of each link is a port of the same design. The PHY hands the lanes
over on ``clk_core`` through its elastic buffers. The latency from this block's
lane output pins to the far block's lane input pins must be at most 4 cycles,
and the skew between the four lanes of one link at most 6 words
(``DESKEW_DEPTH`` less 2). The throughput of one frame per 8 cycles is derived
for those limits and the workload given in :doc:`specification` (Sustained
rate).

Scan
----

Scan is full scan with clock gating, in eight chains. Chain ``k`` runs from
``scan_in[k]`` through the top's own segment and then through ports 0, 1, 2
and 3 to ``scan_out[k]``. Each partition's segment of a chain holds 820 or 821
flops and ends in a lockup latch, so that the next segment may be clocked
later. The top's own segment holds about 834 flops of each chain ahead of
port 0 and also ends in a lockup latch, which drives ``scan_in`` of
``u_port0``. ``scan_out`` is 0 while ``test_mode`` is low: each ``scan_out``
pin is driven through an AND gate with ``test_mode`` and a buffer, both beside
the pin on the west edge (:doc:`floorplan`, Scan and clock gating).

========= ============= =========== =========================================
mode      ``test_mode`` ``scan_en`` use
========= ============= =========== =========================================
func      0             0           function
shift     1             1           shift at 25 MHz on the ``clk_core`` pin
capture   1             0           capture at 25 MHz, timed and repaired for
                                    hold
========= ============= =========== =========================================

With ``test_mode`` high the clock divider and the reset synchronizers are
bypassed, so every register runs on the test clock and the reset pins act
directly. ``axi_aclk`` then forwards the test clock. The SRAMs are not on the
chains, and their BIST inputs are tied off, since memory test belongs to the
memory test flow of the chip.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on TopMetal2 straps across the
whole block, 10 um wide at a 60 um pitch with 20 um gaps. The chip's grid
connects to them. The block's static IR drop is at most 3% of the supply on
each rail, counted from these straps: 1.0% in the top and 2.0% inside each
partition. The chip's own drop to the straps comes on top and belongs to the
chip's budget. In the routed block the drop is 0.06% inside the partition
(``so-2``), and at the top 0.48% on VDD (``lt-so-2``) and 0.25% on VSS
(``lt-ir-1``), where
Metal1 straps widen the rails of the lane buffer row along the south edge.

Chip straps beside the block's must keep the kit's TopMetal2 rule: lines wider
than 5 um that run side by side for over 50 um stand at least 5 um apart.

Routing
-------

The block routes signals on Metal2 to TopMetal1 and carries power on
TopMetal2. Its abstract obstructs every layer up to TopMetal1 over the whole
outline. The partitions inside route signals on Metal2 to Metal5 and take their
supply on TopMetal1.
