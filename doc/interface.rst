Interface
=========

Qena-LNK is seen at three boundaries: the four lane pairs toward the PHY, the
fabric channels, and the AXI4-Lite register port. Inside the die, each port
partition (``link_port``) talks to the top (``link_top``) over one receive bus
and one shared transmit bus. Everything on this page is synchronous to
``clk_core`` except the AXI4-Lite port, which is synchronous to ``clk_axi``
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
[32:26]   tag     link tag (load, load response, error response)
[35:33]   dest    destination behind the receiving top
[63:36]   addr    28-bit address (load, store)
========= ======= =========================================================

====== =============== ==========================================
opcode kind            sequenced and replayed
====== =============== ==========================================
0      init            no
1      control         no
2      load            yes
3      store           yes
4      load response   yes
5      error response  yes
other  reserved        frame is counted as an error and dropped
====== =============== ==========================================

Fabric header
-------------

The fabric channels carry a 48-bit header and 256 bits of data, one beat per
frame.

========= ======= ========================================================
bits      field   meaning
========= ======= ========================================================
[3:0]     opcode  2 load, 3 store, 4 load response, 5 error response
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
               and its header's dest. tag: the link tag of the remote load
fab_in_rsp     node and tag exactly as received on ``fab_out_req``. Bits
               ``node[4:3]`` select the port that sends the response
============== ==================================================================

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
scan_out[7:0]             out    scan chain outputs (0 in the RTL, scan is inserted later)
lane_rx_data[63:0]        in     receive lanes 0 to 3, ``[16l+15:16l]``
lane_tx_data[63:0]        out    transmit lanes 0 to 3, driven by a register
rx_pending_req            out    at least one request frame waits that is not yet granted
rx_pending_rsp            out    at least one response frame waits that is not yet granted
rx_grant_req              in     take the oldest waiting request frame
rx_grant_rsp              in     take the oldest waiting response frame
rx_valid                  out    beat on ``rx_header`` and ``rx_data``, 2 cycles after a grant
rx_header[47:0]           out    fabric header of the beat
rx_data[255:0]            out    data of the beat
tx_valid                  in     a beat for this port is on the shared transmit bus
tx_header[47:0]           in     shared transmit header
tx_data[255:0]            in     shared transmit data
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
register, because each side of the partition's north edge has half the period
(:doc:`specification`, Port budgets of the partition).

Receive bus handshake
~~~~~~~~~~~~~~~~~~~~~

The top grants one class of one port per cycle at most, and never the same
port and class in two consecutive cycles. A grant in cycle ``t`` makes the port
drive ``rx_valid`` with that frame's beat in cycle ``t+2``. A beat can't be
refused: the top grants a class only when its output stage has room for every
beat already granted.

``rx_header`` for a request has ``node = {5'b00000, dest}``; the top fills in
``node[4:3]`` with the port number. For a load or error response it carries the
node and tag that the ledger recorded for the load, which are the node of the
transmit beat (``{3'b000, port, dest}``) and the local fabric's tag.

Transmit bus handshake
~~~~~~~~~~~~~~~~~~~~~~

The top drives ``tx_header`` and ``tx_data`` to all four ports and raises the
``tx_valid`` of one port. The class follows from the opcode: load and store
are requests, load and error responses are responses. A request beat has
``node = {3'b000, port, dest}`` from the route table and the local fabric's
tag. The top holds two credits for each port and class, all zero after the
core reset; the port returns each credit by a one-cycle pulse on
``tx_credit_req`` or ``tx_credit_rsp``. It returns its first four credits only
after the ledger is cleared: the first pulse of each signal comes no earlier
than 136 and no later than 140 cycles after ``rst_n`` is released. A port
whose link is not up still takes every beat and returns its credit.

Status counters
~~~~~~~~~~~~~~~

=============== ============================================================
status_select   counter (32 bits, wraps, cleared by the core reset)
=============== ============================================================
0               frames received with a good CRC
1               new frames sent (loads, stores, responses)
2               frames received with a CRC error
3               nacks sent
4               replays started
5               frames dropped because the receive buffer was full
6               stores and responses discarded: those from the top while the
                link is not up or in quiesce, and responses from the link whose
                link tag has no outstanding load
7               link state: bit 0 lane lock, bit 1 link up, bit 2 link down
=============== ============================================================

Top ports
---------

=================================== ====== ===============================================
port                                dir    function
=================================== ====== ===============================================
clk_core                            in     core clock, 133 MHz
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
axi_aclk                            out    ``clk_axi`` forwarded, 66.5 MHz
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
0x014    POOL_USED        RO   0            [9:0] pool credits taken
0x018    ROUTE_DROPS      RO   0            [31:0] stores dropped for an invalid route
0x01C    STATUS_SELECT    RW   0            [2:0] ``status_select`` of every port
0x020    STATUS_PORT0     RO   \-           ``status_data`` of port 0 (0x024, 0x028, 0x02C
                                            for ports 1 to 3)
0x400    ROUTE[0]         RW   0            [5:0] route entry 0; entry ``n`` at 0x400 + 4n
======== ================ ==== ============ =================================================

The configuration registers are reset by the core reset. The AXI reset clears
only the channel state.

Writes to a read-only or unmapped address are ignored. The low two address
bits are ignored, so every access addresses a whole word. Bits of a register
above its fields read as 0 and ignore writes. Every write and read is answered
OKAY (``axi_bresp`` and ``axi_rresp`` 0b00). The slave never answers SLVERR or
DECERR.

AXI4-Lite port
--------------

The port follows the AXI4-Lite handshakes on ``axi_aclk``. The slave holds one
write and one read at a time. ``axi_awready`` and ``axi_wready`` are each high
while no write address, or no write data, is held, and ``axi_arready`` while
no read address is held. Address and data of a write may come in either order
or together.

A write takes effect at the first rising edge of ``clk_axi`` at which its
address and data are both held and no write response is waiting. ``axi_bvalid``
rises at that edge. A read samples its register at the first rising edge at
which its address is held and no read data are waiting, and ``axi_rvalid``
rises at that edge with the sampled value.

The configuration registers drive the ports from the ``clk_core`` edge on
which they change. A change of ``POOL_SIZE`` applies to the next load that the
pool judges. A change of ``DEST_LIMIT`` applies to a destination from the next
change of its outstanding count, so one more load may leave under the old
limit, and a destination held at the old limit waits for a response. A change
of ``REPLAY_TIMEOUT`` or ``DOWN_LIMIT`` applies to the next comparison, and no
running timer or count is restarted.

``STATUS_PORT0`` to ``STATUS_PORT3`` return a counter as it stood at most two
``clk_core`` cycles before the read samples it. A read that samples after the
edge at which a write of ``STATUS_SELECT`` takes effect returns the newly
selected counter.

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
``tx_credit_req``, ``tx_credit_rsp``         0                       0 until the ledger clear is complete
``status_data``                              0                       the selected counter
``scan_out``                                 0 in the RTL            scan chain outputs once scan is inserted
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
                       same entry in one cycle                       later cycles see the new one
shared credit pool     a load taking a credit and a response         both take effect and ``POOL_USED`` is
                       returning one in one cycle                    unchanged; the take is judged against the
                                                                     count before the return
shared credit pool     ``POOL_SIZE`` written below ``POOL_USED``     no load is admitted until ``POOL_USED`` falls
                                                                     below the new size; loads already admitted
                                                                     are not affected
receive bus            several ports and classes pending             one grant per cycle, never two; the top's
                                                                     order among them is free, and no port and
                                                                     class is granted in two consecutive cycles
fabric output stages   beats of several ports                        one beat enters per cycle, in grant order;
                                                                     beats of one port and class keep their link
                                                                     order, and order across ports or classes is
                                                                     free
transmit bus           a response and a request for one port, or     one beat per cycle, and a response waiting
                       for different ports, in one cycle             with a credit for its port goes first
fabric input           a load with the pool full                     the load waits at the head of the request
                                                                     input stage, and the requests behind it wait
                                                                     too; responses are not held
AXI4-Lite register     a write taking effect and a read sampling     the read returns the old value
                       the same register at the same edge
AXI4-Lite port         a write and a read of different registers     both take effect; their order is free
transmitter            a replay, an init, a response, a request and  chosen in that order at a slot boundary
                       a control frame waiting at once
replay                 a nack while a replay is running              ignored
====================== ============================================= ==============================================
