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
fab_out_rsp    node and tag of the load being answered, as the local fabric sent
               them on ``fab_in_req``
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
status_data[31:0]         out    selected status counter
========================= ====== ==========================================================

Receive bus handshake
~~~~~~~~~~~~~~~~~~~~~

The top grants one class of one port per cycle at most, and never the same
port and class in two consecutive cycles. A grant in cycle ``t`` makes the port
drive ``rx_valid`` with that frame's beat in cycle ``t+2``. A beat can't be
refused: the top grants a class only when its output stage has room for every
beat already granted.

``rx_header`` for a request has ``node = {5'b00000, dest}``; the top fills in
``node[4:3]`` with the port number. For a load or error response it carries the
node and tag that the ledger recorded for the load.

Transmit bus handshake
~~~~~~~~~~~~~~~~~~~~~~

The top drives ``tx_header`` and ``tx_data`` to all four ports and raises the
``tx_valid`` of one port. The class follows from the opcode: load and store
are requests, load and error responses are responses. A request beat has
``node = {3'b000, port, dest}`` from the route table and the local fabric's
tag. The top holds two credits for each port and class, all zero after the
core reset; the port returns each credit by a one-cycle pulse on
``tx_credit_req`` or ``tx_credit_rsp``. It returns its first four credits only
after the ledger is cleared.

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
6               stores and responses discarded by a link restart or while down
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
