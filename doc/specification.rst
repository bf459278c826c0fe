Specification
=============

Qena-LNK is the four-port backplane link controller of the bridge chip. Each
port terminates one link of four lanes, 16 bits per lane per cycle, carries
remote loads and stores in fixed 64-byte slots, and recovers lost frames by
go-back-N replay. The four ports share one top that merges their traffic onto
the fabric's request and response channels, routes the fabric's requests to
the ports and holds the AXI4-Lite registers. The design is built in IHP SG13G2
and runs at 133 MHz (7.5 ns) at the slow corner (1.08 V, 125 C).

It is built as two levels. The port partition ``link_port`` is hardened once
and placed four times (``u_port0`` to ``u_port3``, port 0 westmost). The top
``link_top`` holds the shared logic and is signed off flat with the four
partitions.

Every port sustains one frame per 8 cycles in each direction, all four ports
at once, and replays a nacked frame within 11 cycles.

Structure
---------

============== ===================================================================
level          contents
============== ===================================================================
``link_port``  lane registers, deskew, receive framer and check, receive request
               and response buffers, transmit queue, credit ledger, transmit
               framer, replay buffer and window, link control, status counters
``link_top``   receive merge with the grant arbiter and the fabric output stages
               (``link_merge``), fabric input stages, pool check, route lookup
               and transmit bus (``link_dispatch``), route table, shared credit
               pool, AXI4-Lite registers, clock divider and reset synchronizers
============== ===================================================================

The units of the partition and the signals between them are described in
:doc:`partition`. Everything seen at the ports and registers, including the
link, slot, header and fabric formats, is in :doc:`interface`.

Link protocol
-------------

A link carries one slot of eight 64-bit words every 8 cycles: preamble,
compact header, four payload words, CRC-32 and idle. Loads, stores, load
responses and error responses are numbered with 12-bit sequence numbers and
kept in a window of 32 frames until acknowledged. Init and control frames are
not numbered and are never replayed. The ack, nack and credit fields are
written afresh into every header that leaves, replays included, and the CRC is
computed as the words leave. The receiver takes numbered frames only in order,
and a nack or a replay timeout resends every frame from the oldest
unacknowledged one. The rules are given in :doc:`partition` (Link protocol).

Flow control
------------

Three credit loops keep every queue bounded, and no request ever blocks a
response.

==================== ========================= ================================= ==================================
loop                 held by                   counts                            returned when
==================== ========================= ================================= ==================================
link request credits far transmitter           free slots of the receive request the slot drains to the top; the
                                               buffer (7)                        running count goes out in the next
                                                                                 header
destination credits  ledger of the sending     outstanding loads to each of the  the load or error response arrives
                     port                      8 destinations behind the link    and is looked up
                                               (``cfg_dest_limit``)
shared credit pool   top                       remote loads issued by the local  the response leaves on
                                               fabric over all four ports        ``fab_out_rsp``
                                               (``POOL_SIZE``)
==================== ========================= ================================= ==================================

Stores are posted. Responses take no link credit, because the fabric accepts
every response that the pool has covered. A numbered frame that finds its
receive buffer full is dropped, counted and nacked, and go-back-N recovers it.
A load takes its pool credit before its route is looked up, so the error
response for an invalid route returns a credit that was really taken. A store
to an invalid route is dropped and counted in ``ROUTE_DROPS``.

The credit field is a running count modulo 8 of request slots drained, read
from every frame that passes its CRC. A lost or repeated frame therefore
neither loses nor adds a credit. The depth of the request buffer is derived
under Sizes and margins.

Link start and recovery
-----------------------

A port's link control has three states: quiesce, init and up. Quiesce follows
the core reset, the loss of lane lock, an init frame with its ack flag clear
received while up, and ``cfg_down_limit`` replays without ack progress. It
drains the port, answers the ledger's outstanding loads with error responses
and lasts until every load delivered to the fabric has been answered. Init
exchanges init frames with the far end, and up carries traffic. The states,
their transitions and the init handshake are given in :doc:`partition` (Link
start and recovery). The cases that shaped them are listed under Cases settled
in the plan.

While a port is not up, it answers loads from the top with error responses,
drops stores and responses from the top, and keeps returning transmit credits,
so that one dead link never holds up the other three ports.

Clocks
------

=============== ======================================= ======== ============== ============
clock           source                                  period   mode           uncertainty
=============== ======================================= ======== ============== ============
``clk_core``    port ``clk_core``                       7.5 ns   func           setup 225 ps,
                                                                                hold 50 ps
``clk_axi``     ``clk_core`` divided by two in          15.0 ns  func           as above
                ``link_clock_divider``
``clk_axi_out`` ``clk_axi`` forwarded on port           15.0 ns  func           as above
                ``axi_aclk``
``clk_scan``    port ``clk_core``                       40.0 ns  shift, capture as above
=============== ======================================= ======== ============== ============

No clock is asynchronous to another. Every rising edge of ``clk_axi`` falls on
a rising edge of ``clk_core``, and the PHY's elastic buffers hand the lanes
over on ``clk_core``. Paths between ``clk_axi`` and ``clk_core`` are therefore
timed as single-cycle paths of 7.5 ns, and no synchronizer carries data. The
AXI4-Lite master runs on ``axi_aclk``, and the AXI4-Lite budgets count from
that pin.

Modes
-----

========= ============= =========== ===================================================
mode      ``test_mode`` ``scan_en`` analysis
========= ============= =========== ===================================================
func      0             0           setup and hold at 133 MHz, all port budgets
shift     1             1           scan shift at 25 MHz, setup and hold
capture   1             0           scan capture at 25 MHz, analysed and repaired for
                                    hold
========= ============= =========== ===================================================

With ``test_mode`` high, the divider is bypassed and every register, those of
the AXI4-Lite block included, runs on ``clk_scan`` from the ``clk_core`` pin.
The reset pins then drive the resets directly, bypassing the synchronizers.

Capture is a mode of its own because neither of the others covers it. In func,
the AXI4-Lite registers are clocked through the divider, and in shift every
register takes its scan input. In capture the functional paths between the
core and the AXI4-Lite block are clocked from the bypass, with a different
insertion delay at each end, so their hold is checked and repaired there.
Setup in capture has the whole 40 ns period and is not critical.

Resets
------

Both resets are asserted low and asynchronously, and both are released through
a two-stage synchronizer (``link_reset_sync``).

============== ======================================================================
reset          action
============== ======================================================================
``rst_core_n`` Resets every core register of the four partitions and of the top at
               once. The divider samples the synchronized reset through two more
               stages, ends a high phase of ``clk_axi`` already begun and then holds
               ``clk_axi`` and ``axi_aclk`` low. The configuration registers and the
               route table are held in reset while the divider is stopped. After the
               release, each port clears its ledger before it returns its first
               transmit credit.
``rst_axi_n``  Resets the AXI4-Lite channel state only: the ready and valid flags,
               and any write or read that has been accepted but has not yet taken
               effect. The configuration registers, the route table and all traffic
               are left alone.
============== ======================================================================

Minimum lengths
~~~~~~~~~~~~~~~

``rst_core_n`` must be held low for at least 30 ns, four ``clk_core`` periods.
The core registers and the synchronizer clear as soon as the pin falls, so the
minimum is set by the divider. Its stop request passes the core synchronizer's
asynchronous clear and then two stages of its own, so the run flag falls by
the third rising edge of ``clk_core`` after the pin falls, and ``clk_axi`` is
low by the fourth. A pulse of four periods holds the pin low until then, so
the divider has parked before the release begins.

``rst_axi_n`` must be held low for at least 30 ns, two ``clk_axi`` periods,
while ``clk_axi`` runs. The channel state clears as soon as the pin falls. The
pulse must contain a rising edge of ``clk_axi`` that falls clear of the
assertion, so that the register file has seen the write enable low at an edge
before the release starts, and an AXI4-Lite master clocked by ``axi_aclk``
sees the slave idle for at least one edge. If ``clk_axi`` is stopped by a core
reset, ``rst_axi_n`` still clears the channel at once, and its release waits
for the second ``clk_axi`` edge after the restart.

Both resets may be asserted together or in either order, each for at least
its own minimum.

Release sequence
~~~~~~~~~~~~~~~~

Edges are counted from edge 1, the first rising edge of ``clk_core`` that
samples ``rst_core_n`` high.

=========== ===================================================================
edge        event
=========== ===================================================================
2           core reset released in the top and the four partitions
3           fabric input stages raise ``fab_in_req_ready`` and
            ``fab_in_rsp_ready``; each ledger writes word 0 of its clear
3 to 138    ledger clear, words 0 to 135, one word per cycle
4           divider run flag set; configuration registers and route table
            released
5           first rising edge of ``clk_axi`` and ``axi_aclk``
140, 141    each port pulses ``tx_credit_req`` and ``tx_credit_rsp``, returning
            its first two credits of each class; the top may then send it beats
=========== ===================================================================

The bench checks the last row against a bound: a port's first credit pulse
comes no earlier than 136 and no later than 140 cycles after its ``rst_n`` is
released (138 in the RTL). A port also leaves quiesce after a core reset only
once its ledger clear is complete.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone stops ``axi_aclk`` and freezes the AXI4-Lite channel for
its duration without clearing it. A write whose address and data were both
held when the configuration registers entered reset takes effect after the
restart, on top of the reset values, and is answered OKAY. A write that took
effect while the registers were held in reset is lost and is still answered
OKAY. Reads of core-domain registers (``POOL_USED``, ``ROUTE_DROPS``,
``STATUS_PORTn``) sampled after the reset asserts return their reset values.
On the links, each port drives idle words and sends nothing until it has left
quiesce and started the init exchange. Its far end loses lane lock after 256
cycles without a slot start, or receives an init with the ack flag clear, and
restarts too. Loads that the local fabric issued before the reset are never
answered, and responses to loads that the block delivered to the fabric
before the reset must be dropped by the fabric (:doc:`integration`).

An AXI reset alone clears the channel and leaves the configuration, the route
table and all traffic unchanged. A write that has taken effect stays, and its
response is not sent. A write that has not taken effect is dropped.

No port accepts a transfer while the logic behind it is in reset. The fabric
input stages hold their ready outputs low in core reset. The AXI4-Lite port has
no clock edge while the configuration registers are in reset, and its ready
outputs are low in AXI reset. The partitions return no transmit credit before
their ledger clear is complete, so the top sends them nothing. The lane inputs
have no handshake and are ignored in reset. The output values in reset are
given in :doc:`interface` (Reset values).

Memories
--------

================================= =================================== =========================================================
instance                          macro                               use
================================= =================================== =========================================================
``u_replay_lo``, ``u_replay_hi``  RM_IHPSG13_2P_256x32_c2_bm_bist     replay buffer, link word bits 31:0 (lanes 0 and 1) and
                                                                      63:32 (lanes 2 and 3); address ``{slot[4:0], word[2:0]}``
                                                                      with slot the sequence number modulo 32; port A writes
                                                                      as a new frame leaves, port B reads replays
``u_ledger``                      RM_IHPSG13_1P_256x32_c2_bm_bist     words 0 to 127 outstanding loads by link tag, words 128
                                                                      to 135 outstanding loads by destination
================================= =================================== =========================================================

Three macros sit in each partition, twelve in the design. Each stands behind a
wrapper (``link_sram_2p``, ``link_sram_1p``) that ties the BIST inputs off, the
DLY inputs to 1 and the bit masks to all ones. Read data arrive 5.25 to 5.5 ns
after the clock at the slow corner (the kit's slow Liberty) and go straight
into a register beside the macro with no logic in between. The macros have no
reset. A write cut short by a core reset may leave its word corrupt, which is
harmless: the ledger is cleared after every core reset, and the replay buffer
is read only at words written since.

The macros' data and control inputs ask for up to about 1.0 ns of hold at the
slow corner, which the replay write path and the ledger's pipeline must meet
with hold buffers that do not eat the read path's setup slack.

Floorplan
---------

The die is a 3:2 rectangle. The four partitions stand in a row along the south
edge, facing the PHY row, port 0 westmost, with plain channels of 40 um
between them. The top's logic fills the north strip toward the fabric, which
is at least 400 um tall. The west margin is 30 um wide, for the clock trunk's
buffers and the west pins beside port 0.

The partition is a tall column 800 um wide. The replay macros are turned on
their side (R90 and R270) and stand against the west and east edges in the
southern half, pins toward the centre, so that lanes 0 and 1 are served from
the west and lanes 2 and 3 from the east. The ledger stands against the west
edge just north of the middle. Logic fills the centre column, from the lane
units at the south edge to the buffers and queues at the north edge. Over the
macros only Metal5 is free for signals.

========================= ============ ===============================================
edge                      pins         contents
========================= ============ ===============================================
partition, south          128          ``lane_rx_data``, ``lane_tx_data``, lane 0
                                       westmost, between the replay macros
partition, north          696          receive and transmit buses, grants, credits,
                                       configuration, status, clock at the centre,
                                       reset, test and scan
top, south                512          lanes of each port, right below the
                                       partition's pins
top, north                1,331        fabric channels (1,224) at the centre, AXI4-Lite
                                       (107, ``axi_aclk`` first) at the west end
top, west                 21           ``clk_core`` at the southern end; resets, test
                                       and scan beside the north strip
========================= ============ ===============================================

Outline estimate
~~~~~~~~~~~~~~~~

The partition's height follows from its synthesized netlist (scan flip-flops
included) at 52% utilization, standard cells and macros over the core. Until
the first synthesis run, it is estimated from the planned sizes. The figures
below are an estimate, to be replaced by the synthesis figures.

=================================================== ===================
item                                                 estimate
=================================================== ===================
flip-flops, scan type sg13g2_sdfrbpq_1 at 63.5 um2   6,000, 381,000 um2
other cells at about 10 um2 each                     11,000, 110,000 um2
two-port macros, 702.83 by 136.97 um                 2, 192,533 um2
single-port macro, 416.64 by 118.78 um               1, 49,488 um2
total placed                                         733,000 um2
core at 52%                                          1.410 mm2
core, 790.08 um wide                                 1,788 um tall (473 rows)
partition outline, with its core margins             800 by 1,803 um
top die                                              3,370 by 2,247 um
north strip                                          432 um
=================================================== ===================

The die width is the west margin, four partitions at a pitch of 840 um less
one channel, and a 20 um east margin: 30.24 + 3 x 840 + 800 + 19.68 =
3,369.92 um. At 3:2 the die is 2,246.6 um tall, and the strip is what remains
above the partitions and the south and core margins: 2,246.6 - 3.78 - 7.56 -
1,803 = 432 um. The strip rule holds up to a partition 1,835 um tall, which is
505,800 um2 of standard cells beside the macros. A larger netlist makes the
top's outline script widen the die to keep the strip and the 3:2 ratio, or
calls for a wider partition.

The strip holds the top's estimated 15,000 cells (about 6,300 flip-flops, mostly
the fabric stages and the route table) in about 1.45 mm2, near 34% full. The
widest east-west cut through it carries about 612 bus wires, the transmit bus
and one pair's receive bus, and about 100 control wires, against roughly 1,000
horizontal tracks on each of Metal3 and Metal5.

Clock tree
----------

``clk_core`` enters at the southern end of the west edge, beside the chip's
clock generator. A trunk runs north along the west margin, and a spine runs
east along the north strip. Both are placed by script, on wide upper-metal
wires, with buffers about every 0.5 mm, because the tree builder's default
spacing would spend the whole insertion budget on the wire to port 3. The
spine feeds the top's registers and each partition's clock pin at the middle
of its north edge. The 304-bit buses between a partition and the top therefore
have both ends near the spine and share most of their clock path.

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

The split of the insertion and the skew between the levels is a plan and not
a measurement. The clock report gives insertion and skew for each instance and
at every macro clock pin.

Power grid
----------

The partition routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
Metal5 straps and TopMetal1 straps, and the TopMetal1 straps are its supply
pins. The turned macros' Metal4 supply pins run east and west, so each gets a
Metal5 stripe laid along it, which the TopMetal1 straps cross.

The top routes signals up to TopMetal1. It carries power on TopMetal2 straps,
10 um wide at a 60 um pitch, which cross and join the partitions' TopMetal1
pins. Every gap between them is 20 um, well over the 5 um that the kit's rule
TM2.bR asks of lines wider than 5 um running side by side for over 50 um.

The static IR drop is at most 3% of the supply on each rail. Because the
drops of the two levels add, it is shared as 2.0% inside the partition, from
its TopMetal1 pins, and 1.0% in the top, from its TopMetal2 straps to the
partitions' pins.

Sizes and margins
-----------------

Request buffer depth
~~~~~~~~~~~~~~~~~~~~

Port A sends requests to port B at one per 8 cycles. Each request slot in B's
buffer passes through a loop: it drains to the top, its credit is sent in one
of B's headers, A takes the credit and sends a request, and that request fills
the slot again. The buffer must hold every slot of that loop. The count below
takes the PHY latency at its limit of 4 cycles each way, the largest lane
skew (``DESKEW_DEPTH`` less 2, 6 words at the planned depth of 8) in both
directions, and B's transmitter busy with back-to-back slots, so that B sends
a header every 8 cycles. Cycle 0 is the cycle in which one of B's headers
enters B's framer output register.

======== =============================================================
cycle    event
======== =============================================================
0        B's header enters the framer output register
1        header on B's lane output
6        word 6 (CRC) on B's lane output
10       word 6 at A's lane input, earliest lane (PHY, 4 cycles)
16       word 6 on A's latest lane (skew, 6 cycles)
17 to 20 A: lane register, deskew, aligned word, CRC compare
21       A takes the credit
22       A starts a request slot
24       preamble on A's lane output
30       word 6 on A's lane output
34       word 6 at B's lane input, earliest lane
40       word 6 on B's latest lane
41 to 44 B: lane register, deskew, aligned word, CRC compare
45       B delivers the request and raises ``rx_pending_req``
46 + g   the top grants it, after a grant wait of g cycles
48 + g   the beat leaves on ``rx_valid``, the slot drains and the
         running count rises
56       B's seventh header after cycle 0 enters the register
======== =============================================================

A header carries the count held in the cycle before it enters the register, so
the header at cycle 56 carries the drained slot when 48 + g <= 55. Each slot
then completes the loop in exactly seven header periods (56 cycles), and seven
slots carry one request every 8 cycles with a grant wait of up to 7 cycles. A
longer wait delays one request by one frame period and does not accumulate.

Six slots would need the drain by cycle 47. Without skew the drain comes at
36 + g, so six slots suffice for g <= 11, but with the largest skew in both
directions they do not. The depth is therefore 7. Seven is also the most that
a 3-bit running count can return. Credits held, requests in flight, occupied
slots and drained slots not yet reported always add up to the depth, so with
7 the count moves by at most 7 between two headers that the far end reads.
With 8 it could move by 8, which would read as no change.

Each word of largest skew beyond 6 adds 2 cycles to the loop (one each way).
With the depth fixed at 7, a ``DESKEW_DEPTH`` of 9, 10 or 11 leaves a grant
wait of 5, 3 or 1 cycles, and a deskew depth of 12 or more cannot keep one
request per 8 cycles at its largest skew.

Nack to replay
~~~~~~~~~~~~~~

The bound is 11 cycles, from word 6 of a frame carrying a nack at the latest
lane's input to the first replayed word at the lane output, with the
transmitter idle. The header is counted as the first replayed word, since it
is the first word read back from the replay buffer. The preamble is a
constant and leaves one cycle earlier.

======== ================== ====================================================
cycle    unit               register contents
======== ================== ====================================================
0        (input)            word 6 of the nacking frame on the latest lane
1        ``link_lane_rx``   lane input register
2        ``link_deskew``    first stage of the latest lane's delay line
3        ``link_deskew``    aligned word
4        ``link_rx_framer`` CRC compare (``frame_valid``, ``frame_crc_ok``)
5        ``link_rx_check``  nack accepted: in the window, no replay running
6        ``link_replay``    replay start; the replay buffer samples the address
                            of the first frame's header
7        ``link_tx_framer`` header in the read register beside the macro,
                            preamble in the framer output register
8        ``link_tx_framer`` header with fresh ack, nack and credit in the framer
                            output register, preamble on the lane output
9        ``link_lane_tx``   header on the lane output
10, 11                      spare
======== ================== ====================================================

The count is 9 cycles, leaving 2 spare. The latest lane passes its delay line
in one stage, so the count does not depend on ``DESKEW_DEPTH``. If a slot is in
progress when the nack is accepted, the replay starts when it ends, up to 7
cycles later. That case is outside the bound, which asks for the transmitter
idle.

Partition to fabric
~~~~~~~~~~~~~~~~~~~

The bound is 4 cycles from the partition's output to the fabric port.

======== ====================== ================================================
cycle    unit                   register contents
======== ====================== ================================================
0        partition              beat on ``rx_valid``, ``rx_header``, ``rx_data``
1        ``link_pair_merge``    pair register at port 1 or 2, the node filled in
2        ``link_output_stage``  head register, which drives ``fab_out_*`` pins
======== ====================== ================================================

With the output stage empty the beat is on the pins 2 cycles after it leaves
the partition, 2 cycles inside the bound. Every port takes the same path, so
the arbiter counts one latency for all of them. A beat that finds earlier
beats in the output stage waits behind them, which is queueing and not part of
the bound.

Output stage depth
~~~~~~~~~~~~~~~~~~

The arbiter reserves an output-stage entry when it grants and releases it when
the beat leaves on the pins. A beat granted at edge 1 is on the partition's
output at edge 3, in the pair register at edge 4 and in the head at edge 5,
and leaves at edge 6, from which its entry can be granted again. Each entry
is therefore held 5 cycles. Four ports at one frame per 8 cycles, all of one class, need
0.5 beats per cycle. Two entries would pass 0.4, and the four planned pass
0.8.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived from the top's, so that one set holds for
all four instances. They count from the mean clock arrival at the registers.

=========================== ======== ======== ========================================
partition ports             in, max  out, max derivation
=========================== ======== ======== ========================================
``lane_rx_data``,           3.0 ns   3.0 ns   the top's lane budget at the die pin;
``lane_tx_data``                              the top adds only a straight wire of
                                              about 8 um, with no buffer, to the
                                              partition's pin
every north-edge port       3.75 ns  3.75 ns  half the period each way; the top's
                                              side is about 1.6 ns for ports 0 and 3
                                              (0.45 ns clock to output, 0.7 ns for
                                              1 mm of buffered wire, 0.15 ns setup,
                                              0.3 ns clock offset), and the
                                              partition's widest input, ``rst_n``
                                              into every register, needs about 2.5 ns
every port, shift           40%      40%      the top's scan budget, 16 ns of 40
every port, capture         16 ns    16 ns    as in shift
=========================== ======== ======== ========================================

Every minimum is 0 ns, because the top owns the wires between the levels and
pads them for hold. Since the north budgets leave nothing for a path that
crosses the partition in one cycle, no path runs from a partition input to a
partition output without a register. The ``cfg_*`` and ``status_select``
inputs are launched, and ``status_data`` is captured, on ``clk_axi`` in the
top. Their edges fall on ``clk_core`` edges, so the ``clk_core`` budgets give
the same 7.5 ns relation.

Integration requirements
------------------------

The lane and fabric budgets count from the mean clock arrival at this block's
registers, which is the block's insertion delay, up to 5.1 ns. The PHY and the
fabric must therefore be clocked with that latency, as reported in the clock
report, or the budgets do not hold. This and the other duties of the chip are
in :doc:`integration`.

Cases settled in the plan
-------------------------

Working cases through the plan found the following faults. Each is settled
here, and the fix is part of the contract. :doc:`design_review` keeps the
table of all findings with the checks that cover them.

S1, a stale load response
  A load with link tag 5 is delivered to the far fabric, and the link restarts
  before the response returns. The near end answers its ledger's tag 5 with an
  error response and soon reuses tag 5 for a new load, which the old response
  would then complete. Quiesce therefore waits until every load delivered to
  the fabric has been answered on the transmit bus and discards those
  responses, so that no response of an old link epoch reaches the link.
  Responses already in the receive buffer were looked up when they arrived and
  drain normally. The fabric must drop the responses to loads that were
  outstanding when this block's core reset asserted, since the reset clears
  the count of delivered loads (:doc:`integration`).

S2, credits never returned on a one-way link
  With requests flowing only from A to B, B has no data frames to carry its
  credit count, and A runs dry after seven requests. B's transmitter therefore
  sends a control frame whenever the ack, nack or credit value it would send
  differs from the last one sent, and at least every 64 cycles while up and
  idle. The repeat also covers a lost control frame and keeps the lane lock
  alive on an idle link.

S3, one dead link blocking all four ports
  The top has one transmit bus. A port whose link is dead stops returning
  transmit credits, its beat waits at the head of the dispatch, and the three
  other ports starve behind it. A dead link is therefore detected: lane lock
  is lost after 256 cycles without a slot start or after four consecutive CRC
  failures, and the port leaves up after ``cfg_down_limit`` replays without
  ack progress. While not up, the port answers loads with error responses,
  drops stores and responses (counted in status counter 6), and keeps
  returning transmit credits.

S4, a restart granting credits for occupied slots
  A restart sets the far transmitter's link credits to 7. If the near request
  buffer still held frames, seven new requests would find it partly full.
  Quiesce therefore drains the receive buffers before any init frame is sent,
  and no numbered frame is taken before the init exchange completes.

S5, a clock reference for the port budgets
  Counted from an ideal clock, the lane and fabric budgets ignore an insertion
  delay of up to 5.1 ns, which is most of the period. The budgets therefore
  count from the mean clock arrival at the registers (the sign-off's
  ``at_mean_arrival``), and integration must clock the PHY and the fabric with
  that latency.

S6, hold in scan capture
  In capture the AXI4-Lite registers are clocked through the divider's bypass
  and the core registers through the tree, with no mode that times the paths
  between them. Capture is therefore a mode of its own, analysed and repaired
  for hold.

S7, an init handshake that never completes
  A is in init and sends inits with the flag clear while B, still in quiesce,
  ignores them. B leaves quiesce and sends an init with the flag clear. A
  receives it, sets its flag, and its next init carries it. That is the first
  init that B receives, so B goes up at once, having sent only inits with the
  flag clear. A waits for an init with the flag set that B, now up, never
  sends. A port in init whose ack flag is set therefore also goes up on any
  good control or numbered frame, since only a far end that is up sends one,
  and takes that frame as if up. The frame cannot be older than the far end's
  init that set the flag, because the lanes keep order. This case came from
  the message model.

The message model also fixed two rules that the plan left open. Init frames
carry no ack, nack or credit, and those fields are read only while up. Quiesce
lasts at least 64 cycles, so that the frames sent before it reach the far end
and the far end's frames sent before it saw them come back: 23 cycles each way
at the largest skew of ``DESKEW_DEPTH`` 8 and 31 at a depth of 16.

Verification
------------

The specification and a reference model come before the RTL. The reference
model is part of the testbench. It models a far link end and the fabric, and
predicts the fabric beats, link frames and register values from this
specification.

The protocol is model-checked in Murphi before the protocol units' RTL, as
described in :doc:`protocol_model`. The message model covers two link ends
with lossy and corrupting lanes, the running credit count, the init handshake
and restarts of either end. Each design choice that a counterexample decided
has a variant of the model that shows it. The ledger and replay pipeline model
is not written yet.

The self-checking top-level testbench is written from this specification and
:doc:`interface` by an engineer who did not write the RTL. Its runs cover
normal traffic to every destination of every port, the sustained workload,
lane errors and replays, lane skew and PHY latency at their limits, link
restarts, each reset alone and together in mid-traffic and at its minimum
length, an access in the first cycle after each reset, and every case of
:doc:`interface` (Requests that meet). The run names and what each covers are
kept with the testbench. It prints two figures:

``FIGURE frame_interval_cycles``
  the slowest port's cycles per new frame in the sustained workload, in both
  directions, at most 8

``FIGURE nack_replay_cycles``
  the worst count, over all replays started by a nack with the transmitter
  idle, from the cycle in which word 6 of the nacking frame is on its latest
  lane at ``lane_rx_data`` to the cycle in which the header of the first
  replayed frame is on ``lane_tx_data``, at most 11

The replay window's invariant is that, for every sequence number from the
oldest unacknowledged to the newest sent, the replay buffer holds exactly the
words 1 to 5 first sent under that number, apart from the ack, nack and credit
fields. Following Su, Dill and Skakkebaek, "Formally Verifying Data and
Control with Weak Reachability Invariants", Section 1 and Section 2, it is
stated and checked only at clean states, where it is simple. Here a clean
state is a slot boundary of the transmitter, with no slot in progress and no
replay buffer write pending. Between clean states the buffer holds part of a
frame, and the invariant is not stated. The testbench checks it through the
lanes on every replay, comparing each replayed frame with the frame first sent
under its number, with the fresh fields and the CRC masked. Assertions in
``link_replay`` check it at each clean state. The same paper (Section 6) limits
its proof method to control that is not pipelined. The replay path is
pipelined, so the project takes only the choice of clean states from it and
makes no symbolic proof.

The sign-off runs the testbench on the RTL and on the netlists from random
start states, with coverage and mutants. The project's own scripts add a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across both levels with
extracted parasitics, and the targets that the sign-off does not measure.

Status
------

RTL freeze is not declared. The outline and the clock budgets above are the
plan's estimates, to be replaced by synthesis, layout and clock report figures
as the runs produce them.
