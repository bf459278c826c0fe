Interface
=========

Qena-LNK is seen at three boundaries: the four lane pairs toward the PHY, the
fabric channels, and the AXI4-Lite register port. Inside the die, each port
partition (``link_port``) talks to the top (``link_top``) over a receive bus
and a transmit bus of its own, and the top drives each transmit bus from a
register that serves that port alone. Everything on this page is synchronous
to ``clk_core`` except the AXI4-Lite port, which is synchronous to ``clk_axi``
(``clk_core`` divided by two).

Byte and bit order
------------------

A lane word is 16 bits. Lane ``l`` carries bytes ``2l`` and ``2l+1`` of each
64-bit link word, so link word bits ``[16l+15:16l]`` are lane ``l``. Byte ``k``
of a word is bits ``[8k+7:8k]`` and is the ``k``-th byte on the wire.

Slot format
-----------

A slot is eight link words, 64 bytes. A slot starts at any word boundary after
at least one idle word (every byte 0x07).

===== =============================================================
word  content
===== =============================================================
0     bytes 0 to 6 preamble 0x55, byte 7 SFD 0xD5
1     compact header (64 bits, below)
2-5   payload, 32 bytes (fabric data bits ``[64(w-2)+63:64(w-2)]``)
6     bytes 0 to 3 CRC-32, bytes 4 to 7 idle 0x07
7     idle, 8 bytes of 0x07
===== =============================================================

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final complement) over the 40 bytes of words 1 to 5 in wire
order. Word 6 bits ``[31:0]`` hold the CRC value with its least significant
byte first, as zlib's ``crc32()`` returns it.

Back-to-back slots give one frame every 8 cycles.

Compact header
--------------

========= ======= =========================================================
bits      field   meaning
========= ======= =========================================================
[11:0]    seq     sequence number of a load, store or response frame
[17:12]   ack     next sequence number expected by the sender, modulo 64
[18]      nack    the frame numbered ``ack`` was lost, replay from it
[21:19]   credit  running count, modulo 8, of request-buffer slots drained
[25:22]   opcode  frame kind (table below)
[32:26]   tag     link tag of a load and of its response; in a store, the
                  tag of the sending fabric
[35:33]   dest    destination behind the receiving top
[63:36]   addr    28-bit address of a load or store; in a response, the
                  ``addr`` bits of its ``fab_in_rsp`` beat, ignored by the
                  receiver
========= ======= =========================================================

Init and control frames carry 0 in every field except the opcode, the
``ack``, ``nack`` and ``credit`` fields of a control frame, and ``tag[0]`` of
an init frame, which is the init ack flag.

====== =============== ==========================================
opcode kind            sequenced and replayed
====== =============== ==========================================
0      init            no
1      control         no
2      load            yes
3      store           yes
4      load response   yes
5      error response  yes
other  reserved        counted in status counters 0 and 2, and
                       otherwise ignored
====== =============== ==========================================

The ``ack``, ``nack`` and ``credit`` fields are read only from control and
numbered frames. A frame with a reserved opcode changes no link state.

Fabric header
-------------

The fabric channels carry a 48-bit header and 256 bits of data, one beat per
frame.

========= ======= ========================================================
bits      field   meaning
========= ======= ========================================================
[3:0]     opcode  2 load, 3 store, 4 load response, 5 error response
                  (input values below)
[11:4]    node    fabric node (meaning by channel, below)
[18:12]   tag     request tag
[46:19]   addr    28-bit address (requests; 0 in responses)
[47]      \-      reserved, driven 0 and ignored
========= ======= ========================================================

============== ==================================================================
channel        node and tag
============== ==================================================================
fab_in_req     node: target node, looked up in the route table. tag: the local
               fabric's tag, returned in the response
fab_out_rsp    tag: the local fabric's tag of the load being answered. node:
               ``{3'b000, port[1:0], dest[2:0]}`` of the route entry that carried
               the load; for an error response to a load whose route entry was
               invalid, the node of the load as sent on ``fab_in_req``
fab_out_req    node: ``{3'b000, port[1:0], dest[2:0]}``, where the frame arrived
               and its header's dest. tag: the frame's link tag, which for a load
               is the tag that the response must return and for a store is the
               far fabric's own tag
fab_in_rsp     node and tag exactly as received on ``fab_out_req``. Bits
               ``node[4:3]`` select the port that sends the response
============== ==================================================================

On ``fab_in_req``, opcode 2 is a load and every other value is sent as a
store (opcode 3). On ``fab_in_rsp``, opcode 4 is a load response and every
other value is sent as an error response (opcode 5).

Data of a load and of an error response is all zeros on the link and on the
fabric.

Route table
-----------

Each of the 256 entries is 6 bits: ``[5]`` valid, ``[4:3]`` port, ``[2:0]``
destination. All entries are invalid after the core reset.

Partition ports
---------------

========================= ====== ==========================================================
port                      dir    function
========================= ====== ==========================================================
clk_core                  in     core clock
rst_n                     in     core reset, asserted low, already synchronized by the top
test_mode                 in     scan test mode
scan_en                   in     scan shift enable
scan_in[7:0]              in     scan chain inputs
scan_out[7:0]             out    scan chain outputs, 0 while ``test_mode`` is low (0 in the
                                 RTL, since scan is inserted during layout)
lane_rx_data[63:0]        in     receive lanes 0 to 3, ``[16l+15:16l]``
lane_tx_data[63:0]        out    transmit lanes 0 to 3, driven by a register
rx_pending_req            out    at least one request frame waits that is not yet granted
rx_pending_rsp            out    at least one response frame waits that is not yet granted
rx_grant_req              in     take the oldest waiting request frame
rx_grant_rsp              in     take the oldest waiting response frame
rx_valid                  out    beat on ``rx_header`` and ``rx_data``, 2 cycles after a grant
rx_header[47:0]           out    fabric header of the beat
rx_data[255:0]            out    data of the beat
tx_valid                  in     a beat for this port is on ``tx_header`` and ``tx_data``
tx_header[47:0]           in     fabric header of the beat, valid while ``tx_valid`` is high
tx_data[255:0]            in     data of the beat, valid while ``tx_valid`` is high
tx_credit_req             out    one request queue entry freed (one-cycle pulse)
tx_credit_rsp             out    one response queue entry freed (one-cycle pulse)
cfg_replay_timeout[15:0]  in     cycles before the oldest unacknowledged frame is replayed
cfg_dest_limit[4:0]       in     outstanding loads allowed to each destination, 1 to 16
cfg_down_limit[3:0]       in     replays without progress before the link is declared down
status_select[2:0]        in     status counter shown on ``status_data``
status_data[31:0]         out    selected status counter, registered, one cycle after
                                 ``status_select``
========================= ====== ==========================================================

No path runs from a partition input to a partition output without passing a
register, because the top's budgets on the north edge leave too little of the
period for a path through the partition (:doc:`specification`, Port budgets of
the partition).

Receive bus handshake
~~~~~~~~~~~~~~~~~~~~~

The top grants one class of one port per cycle at most, and never the same
port and class in two consecutive cycles. A grant in cycle ``t`` makes the port
drive ``rx_valid`` with that frame's beat in cycle ``t+2``. A beat can't be
refused, so the top grants a class only when its output stage has room for
every beat already granted.

``rx_header`` for a request has ``node = {5'b00000, dest}`` and the frame's
link tag. The top fills in ``node[4:3]`` with the port number. For a load or
error response it carries the node and tag that the ledger recorded for the
load, which are the node of the transmit beat (``{3'b000, port, dest}``) and
the local fabric's tag.

Transmit bus handshake
~~~~~~~~~~~~~~~~~~~~~~

The top holds one transmit register for each port, which drives that port's
``tx_valid``, ``tx_header`` and ``tx_data`` and no other port's. In each cycle
it loads a beat into the register of one port at most, and that port's
``tx_valid`` is then high for one cycle with the beat. ``tx_header`` and
``tx_data`` are valid only while ``tx_valid`` is high. The class follows from
the opcode: load and store are requests, load and error responses are
responses. The top sends only opcodes 2 to 5 on the bus. A request beat has
``node = {3'b000, port, dest}`` from the route table and the local fabric's
tag. The top holds two credits for each port and class, all zero after the
core reset. The port returns each credit by a one-cycle pulse on
``tx_credit_req`` or ``tx_credit_rsp``, and the top can send on it 3 cycles
after the pulse. A port returns its first four credits only after its ledger
is cleared, with pulses on each signal 138 and 139 cycles after ``rst_n`` is
released. A port whose link is not up still takes every beat and returns its
credit.

Status counters
~~~~~~~~~~~~~~~

=============== ============================================================
status_select   counter (32 bits, wraps, cleared by the core reset)
=============== ============================================================
0               frames received with a good CRC, of every kind
1               new frames sent (loads, stores, responses), replays not
                included
2               frames received with a CRC error, and frames with a good
                CRC and a reserved opcode
3               headers sent with the nack bit set, repeats and replayed
                frames included
4               replays started, one with nothing left to send included;
                the trigger that takes the link down starts none and is not
                counted
5               numbered frames received in order and dropped because their
                receive buffer was full
6               stores and responses discarded: those from the top while the
                link is not up, and responses from the link whose link tag
                has no outstanding load
7               link state: bit 0 lane lock, bit 1 link up, bit 2 link down,
                bit 3 replay in progress
=============== ============================================================

``status_data`` follows an event 3 cycles after the cycle in which the
partition flags it, and the link state bits follow their state 1 cycle later.

The replay in progress bit (counter 7, bit 3) is the replay unit's own
state. Let ``T`` be the cycle in which a nack or a time-out starts a replay,
so that counter 4's event is flagged in ``T+1``. The bit is 1 from ``T+1``
for as long as the replay's send pointer lies behind the sequence number of
the next new frame. Let ``S`` be the cycle in which the framer chooses the
slot of the last replayed frame. The send pointer reaches the next sequence
number at the end of ``S``, and the replay unit then reads words 2 to 5 of
that frame from the replay buffer in ``S+1`` to ``S+4``, so the bit is 1 up to
``S+4`` and 0 from ``S+5``. Where acknowledgements cover every frame of the
replay before it is resent, the send pointer jumps to the next sequence
number and the bit is 0 from the cycle after that acknowledgement is taken.
A new replay can start in ``S+1`` to ``S+4``, and the bit then stays 1. A
link restart clears it. ``status_data`` bit 3 shows it 1 cycle later, at
``T+2`` and up to ``S+5``. For a received frame (counters 0, 2 and 5) it changes 7
cycles after word 6 of the frame is on its latest lane input. A frame whose
preamble or SFD word is corrupted is not seen as a slot and is counted
nowhere.

Top ports
---------

=================================== ====== ===============================================
port                                dir    function
=================================== ====== ===============================================
clk_core                            in     core clock, 133 MHz (150 MHz grade)
rst_core_n                          in     core reset, asserted low, asynchronous assert
rst_axi_n                           in     AXI4-Lite channel reset, asserted low
test_mode                           in     scan test mode
scan_en                             in     scan shift enable
scan_in[7:0]                        in     scan chain inputs
scan_out[7:0]                       out    scan chain outputs
lane_rx_data_0[63:0] .. _3          in     receive lanes of ports 0 to 3
lane_tx_data_0[63:0] .. _3          out    transmit lanes of ports 0 to 3
fab_in_req_valid, _header, _data    in     requests from the local fabric
fab_in_req_ready                    out
fab_in_rsp_valid, _header, _data    in     responses from the local fabric
fab_in_rsp_ready                    out
fab_out_req_valid, _header, _data   out    requests to the local fabric
fab_out_req_ready                   in
fab_out_rsp_valid, _header, _data   out    responses to the local fabric
fab_out_rsp_ready                   in
axi_aclk                            out    ``clk_axi`` forwarded, 66.5 MHz (75 MHz)
axi_awvalid, axi_awaddr[11:0]       in     write address
axi_awready                         out
axi_wvalid, axi_wdata[31:0],        in     write data
axi_wstrb[3:0]
axi_wready                          out
axi_bvalid, axi_bresp[1:0]          out    write response
axi_bready                          in
axi_arvalid, axi_araddr[11:0]       in     read address
axi_arready                         out
axi_rvalid, axi_rdata[31:0],        out    read data
axi_rresp[1:0]
axi_rready                          in
=================================== ====== ===============================================

Each port sends and delivers one frame every 8 cycles, all four at once, when
the local fabric offers its beats on ``fab_in_req`` to the ports in turn (two
beats per port, 0, 0, 1, 1, 2, 2, 3, 3, loads and stores alternating) and
takes every beat on ``fab_out_req`` and ``fab_out_rsp`` when offered, with
each far end sending loads and stores alternating too (:doc:`specification`,
Sustained rate). The testbench's starts case (``+test=starts``, run after
``+test=random_order`` in the default run list) checks this rate on every port
in both directions over 80 starts from power-on, in which the far ends begin
their init exchange up to 255 cycles apart and the first kinds and the port
served first are drawn at random, and reports the slowest port over all
starts as ``start_frame_interval_cycles``.

In random port order the ports send at a lower rate. ``fab_in_req`` has a
single input stage and lookup stage for all four ports. Behind the lookup stage
the top holds a request queue of two entries for each port, and two transmit
credits per port and class, so up to four requests for one port are held beyond
the lookup stage, two on its credits and two in its queue. A beat for a port
whose queue is full waits in the lookup stage and holds up the beats behind it
for the other ports, so their transmitters can idle. The testbench run
``+test=random_order`` offers each beat to a port drawn at random, with loads
and stores alternating on every port in both directions, the far ends answering
each load 6 cycles after they take it, the local fabric answering each load 4
cycles after it takes it and taking every beat when offered, and the PHY
latency (4 cycles each way) and the skew of the receive lanes (up to 6 words)
at their limits. Over a window of 2,000 cycles taken after 400 cycles of
traffic, the slowest port sends a new frame every 8.81 to 10.27 cycles over
seeds 1 to 1000 (``random_order_frame_interval_cycles``, mean 9.43, run
``doc-15-2``) and at most 10.89 over the gate-level runs' reseeding of 1 to
3000 (run ``tb-15-3``), and the testbench bounds the figure at 11.00. Under other
conditions the rate in random port order depends on them and is not bounded.
Each port still delivers a new frame from its link every 8 cycles.

Registers
---------

Byte addresses on the AXI4-Lite port. Writes honour ``axi_wstrb``. Reads of an
unmapped address return 0 with OKAY.

======== ================ ==== ============ =================================================
address  name             acc  reset        fields
======== ================ ==== ============ =================================================
0x000    ID               RO   0x514C4E4B   constant
0x004    POOL_SIZE        RW   0x100        [9:0] remote loads the shared pool admits
0x008    REPLAY_TIMEOUT   RW   0x0400       [15:0] ``cfg_replay_timeout`` of every port
0x00C    DEST_LIMIT       RW   0x10         [4:0] ``cfg_dest_limit`` of every port
0x010    DOWN_LIMIT       RW   0x8          [3:0] ``cfg_down_limit`` of every port
0x014    POOL_USED        RO   0            [9:0] pool credits taken; [16] ``FULL``,
                                            credits taken at or above ``POOL_SIZE``
0x018    ROUTE_DROPS      RO   0            [31:0] stores dropped for an invalid route
0x01C    STATUS_SELECT    RW   0            [2:0] ``status_select`` of every port
0x020    STATUS_PORT0     RO   \-           ``status_data`` of port 0 (0x024, 0x028, 0x02C
                                            for ports 1 to 3)
0x030    REVISION         RO   0x00001400   [15:8] ``BASE``, revision of the base layers,
                                            0x14; [3:0] ``METAL``, metal revision, 0
0x400    ROUTE[0]         RW   0            [5:0] route entry 0; entry ``n`` at 0x400 + 4n,
                                            up to 0x7FC
======== ================ ==== ============ =================================================

``REVISION`` tells the silicon apart. ``BASE`` names the base layers
(0x14: those of release 1.4, the 150 MHz grade; 0x13 was release 1.3, the
first with spare cells) and changes only with a new set of base-layer masks. ``METAL`` counts the revisions made in the
metal layers alone on those base layers, from 0. Each ``METAL`` bit is read
from a tie cell that stands beside a tie cell of the other value, so that a
metal change sets it (specification, Spare cells and metal revision). Bits
[7:4] and [31:16] read 0. A read returns the value like any other register;
it never changes while the chip runs.

``FULL`` is 1 while the shared pool admits no further load, that is while the
credits taken are at or above ``POOL_SIZE``, also after a write of
``POOL_SIZE`` below ``POOL_USED``. A read returns it from the same
``clk_core`` cycle as the count in bits [9:0].

The configuration registers are reset by the core reset. The AXI reset clears
only the channel state.

Writes to a read-only or unmapped address are ignored. The low two address
bits are ignored, so every access addresses a whole word. Bits of a register
above its fields read as 0 and ignore writes. Every write and read is answered
OKAY (``axi_bresp`` and ``axi_rresp`` 0b00). The slave never answers SLVERR or
DECERR. The register file, the route table included, runs on ``clk_core``.
Only the channel state runs on ``clk_axi``.

AXI4-Lite port
--------------

The port follows the AXI4-Lite handshakes on ``axi_aclk``. The slave holds one
write and one read at a time. ``axi_awready`` and ``axi_wready`` are each high
while no write address, or no write data, is held, and ``axi_arready`` while
no read address is held. Address and data of a write may come in either order
or together.

A write takes effect at the first rising edge of ``clk_axi`` after the edges
that accepted its address and its data, provided that ``axi_bvalid`` was low
before that edge. The register changes at the ``clk_core`` edge that is this
``clk_axi`` edge, and ``axi_bvalid`` rises at the same edge. A read completes
at the first rising edge ``E`` of ``clk_axi`` after the edge that accepted its
address, provided that ``axi_rvalid`` was low before ``E``. ``axi_rvalid``
rises at ``E`` with the value that the register held in the ``clk_core`` cycle
that ends one ``clk_core`` period before ``E``, except for a read caught by
the stop of ``clk_axi`` in a core reset (:doc:`specification`, Reset of one
domain alone). A write that takes effect at
``E`` is therefore not seen by that read, and one that took effect at the
previous ``clk_axi`` edge is.

The top holds a copy of ``REPLAY_TIMEOUT``, ``DEST_LIMIT``, ``DOWN_LIMIT``
and ``STATUS_SELECT`` for each port, and the ports are driven from these
copies. A register that changes at the ``clk_core`` edge ``W`` therefore
drives the ports from edge ``W+1``. The copies are reset by the core reset
together with the register file, to the same values. ``POOL_SIZE`` and the
route table are not copied, and a change of ``POOL_SIZE`` applies to the next
load that the pool judges. A change of ``DEST_LIMIT`` applies to a destination
from the first change of its outstanding count after edge ``W+1``, and a count
that changes at ``W+1`` is still compared with the old limit. One more load
may therefore leave under the old limit, and a destination held at the old
limit waits for a response. A change of ``REPLAY_TIMEOUT`` or ``DOWN_LIMIT``
applies to the port's first comparison after edge ``W+1``, and no running
timer or count is restarted.

``STATUS_PORT0`` to ``STATUS_PORT3`` return ``status_data`` of the port, so a
read completing at ``E`` includes every event that the partition flagged at
least 5 ``clk_core`` cycles before ``E`` and none flagged later. A write of
``STATUS_SELECT`` that takes effect at edge ``W`` reaches the ports' copies at
``W+1``, and ``status_data`` shows the newly selected counter from ``W+2``.
A read completing at ``E`` samples it at the ``clk_core`` edge ``E-1``, so it
returns the new counter when ``E`` is ``W+4`` or later, the second ``clk_axi``
edge after ``W``. A read completing at ``W`` or at ``W+2`` returns the counter
of the previous selection. The rule at ``W+4`` has no cycle to spare.

In ``test_mode`` the register file still takes writes only in the ``clk_core``
cycle that the divider marks as ending a ``clk_axi`` period, so writes land at
every other edge of the test clock. The AXI4-Lite port is not supported for
functional use in ``test_mode``.

Reset values
------------

The values below hold while the reset is asserted, and after it until the
event named. After a core reset, edge 1 is the first rising edge of
``clk_core`` that samples ``rst_core_n`` high. After an AXI reset, edge 1 is
the first rising edge of ``clk_axi`` that samples ``rst_axi_n`` high.

============================================ ======================= ==========================================
output                                       in reset                after the release
============================================ ======================= ==========================================
``lane_tx_data``, ``lane_tx_data_0`` to      idle words              idle words until the first init frame
``lane_tx_data_3``                           (0x0707070707070707)
``rx_valid``, ``rx_pending_req``,            0                       0 until a frame is received
``rx_pending_rsp``
``rx_header``, ``rx_data``                   0                       0 until the first beat
``tx_credit_req``, ``tx_credit_rsp``         0                       0 until ``clk_core`` edge 140, then two
                                                                     pulses
``status_data``                              0                       the selected counter
``scan_out``                                 0 while ``test_mode``   scan chain outputs in ``test_mode``
                                             is low
``fab_out_req_valid``, ``fab_out_rsp_valid`` 0                       0 until a beat is ready
``fab_out_*_header``, ``fab_out_*_data``     not specified           valid when the channel's valid is high
``fab_in_req_ready``, ``fab_in_rsp_ready``   0                       1 from ``clk_core`` edge 3
``axi_aclk``                                 low, after a whole      first rising edge at ``clk_core`` edge 5
                                             high phase
``axi_awready``, ``axi_wready``,             0 in AXI reset, held    1 from ``clk_axi`` edge 3
``axi_arready``                              in core reset
``axi_bvalid``, ``axi_rvalid``,              0 in AXI reset, held    0 until a write or read completes
``axi_rdata``                                in core reset
``axi_bresp``, ``axi_rresp``                 0                       0
============================================ ======================= ==========================================

The core reset and the AXI reset, their minimum lengths and the full release
sequence are given in :doc:`specification` (Resets). An AXI reset clears any
write or read that has not taken effect, and a write that has taken effect
stays. Because the reset asserts asynchronously, one that falls within the
setup time of the edge at which a write takes effect may leave that register
partly written. Software that resets the port with a write outstanding writes
that register again.

Requests that meet
------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed below, or the order is stated to be free.

====================== ============================================= ==============================================
place                  requests                                      outcome
====================== ============================================= ==============================================
ledger, destination    a load allocated and a response retired for   both take effect, in the same cycle or in
word                   one destination in consecutive cycles         consecutive ones; the count ends where it
                                                                     began
ledger, link tag       a tag retired and a new load                  the freed tag may be taken again from the
                                                                     next cycle; which free tag a load takes is
                                                                     free
ledger, link tag       two responses with one link tag               the first retires the load and is delivered;
                                                                     the second finds no outstanding load and is
                                                                     discarded and counted (status counter 6)
route table entry      an AXI write and a dispatch lookup of the     the lookup sees the old entry; lookups in
                       same entry in one cycle                       later cycles see the new one. A beat reads
                                                                     its entry as it moves from the head of the
                                                                     ``fab_in_req`` input stage into the lookup
                                                                     stage, so a beat that waits at the head
                                                                     uses an entry written while it waited. A
                                                                     beat in the lookup stage or in its port's
                                                                     request queue keeps the entry that it read
shared credit pool     a load taking a credit and a response         both take effect and ``POOL_USED`` is
                       returning one in one cycle                    unchanged; the take is judged against the
                                                                     count before the return
shared credit pool     ``POOL_SIZE`` written below ``POOL_USED``     no load is admitted until ``POOL_USED`` falls
                                                                     below the new size; loads already admitted
                                                                     are not affected
receive bus            several ports and classes pending, and an     one grant per cycle, by round robin over
                       error response of the dispatch                nine requesters (two classes of each port
                                                                     and the dispatch's error response); no
                                                                     port and class is granted in two
                                                                     consecutive cycles
fabric output stages   beats of several ports                        one beat enters per cycle, in grant order;
                                                                     beats of one port and class keep their link
                                                                     order, and order across ports or classes is
                                                                     free
transmit registers     a response and a request for one port, or     one beat per cycle, loaded into the transmit
                       for different ports, in one cycle             register of its port; a response waiting
                                                                     with a credit for its port goes first.
                                                                     Requests for one port leave in the order in
                                                                     which ``fab_in_req`` accepted them, and
                                                                     order across ports is free
fabric input           a load with the pool full                     the load waits at the head of the request
                                                                     input stage, and the requests behind it wait
                                                                     too; responses are not held
fabric input           a request for a port that holds no transmit   the request moves from the lookup stage
                       credit for requests                           into its port's request queue with the
                                                                     entry that it has read, and the beats
                                                                     behind it go on
fabric input           a request for a port whose request queue is   the beat waits in the lookup stage with the
                       full                                          entry that it has read, and the beats
                                                                     behind it wait too, whatever their port,
                                                                     the next one at the head of the request
                                                                     input stage
fabric input           a response for a port that holds no transmit  the response waits at the head of the
                       credit for responses                          response input stage, and the responses
                                                                     behind it wait too, whatever their port;
                                                                     requests are not held
AXI4-Lite register     a write taking effect and a read sampling     the read returns the old value
                       the same register at the same edge
AXI4-Lite port         a write and a read of different registers     both take effect; their order is free
transmitter            a replay, an init, a response, a request and  chosen in that order at a slot boundary
                       a control frame waiting at once
replay                 a nack while a replay is running              ignored
====================== ============================================= ==============================================
