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

Every port sends and receives one frame per 8 cycles, all four ports at once,
when the local fabric offers its beats to the ports in turn (Sustained rate).
A nacked frame is replayed within 11 cycles.

Structure
---------

============== ===================================================================
level          contents
============== ===================================================================
``link_port``  lane registers, deskew, receive framer and check, receive request
               and response buffers, transmit queue, credit ledger, transmit
               framer, replay buffer and window, link control, status counters
``link_top``   receive merge with the grant arbiter and the fabric output stages
               (``link_merge``), fabric input stages, pool check, route lookup,
               transmit credits, request queues and send decision
               (``link_dispatch``), a stage for each port with its transmit
               register, credit return register and configuration copy
               (``link_port_stage``), route table, shared credit pool, AXI4-Lite
               registers, clock divider and reset synchronizers
============== ===================================================================

Each port has a stage of its own in the top (``u_stage0`` to ``u_stage3``),
placed over its partition. The stage holds the port's transmit register
(``tx_valid``, ``tx_header``, ``tx_data``), which takes the dispatch's beat
when the dispatch's send strobe for that port is high, the first register of
the port's credit returns, and the port's copy of the configuration
(``cfg_replay_timeout``, ``cfg_dest_limit``, ``cfg_down_limit``) and of
``status_select``. Every north-edge input of a partition therefore comes from
a register near it. The dispatch keeps the transmit credit counters, a request
queue for each port, the send decision and the multiplexer that forms the beat.
A beat passes one register between the send decision and the partition, and a
credit pulse one register between the partition and the credit counters, so the
stages add no cycle to the transmit latency, the credit loop or the sustained
rate. The configuration copies are reset with the register file, to the same
values, and follow it one ``clk_core`` cycle later (:doc:`interface`, AXI4-Lite
port).

The units of the partition and the signals between them are described in
:doc:`partition`. Everything seen at the ports and registers, including the
link, slot, header and fabric formats, is in :doc:`interface`. The floorplan,
clock tree, power grid and scan are in :doc:`floorplan`.

Link protocol
-------------

A link carries one slot of eight 64-bit words every 8 cycles: preamble,
compact header, four payload words, CRC-32 and idle. Loads, stores, load
responses and error responses are numbered with 12-bit sequence numbers and
kept in a window of 32 frames until acknowledged. Init and control frames are
not numbered and are never replayed. The ack, nack and credit fields are
written afresh into every header that leaves, replays included, and the CRC is
computed as the words leave. They are read only from control and numbered
frames. The receiver takes numbered frames only in order, and a nack or a
replay timeout resends every frame from the oldest unacknowledged one. The
rules are given in :doc:`partition` (Link protocol).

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
from every control and numbered frame that passes its CRC while the port
accepts frames. A lost or repeated frame therefore neither loses nor adds a
credit. The depth of the request buffer is derived under Sizes and margins.

The top sends a beat to a port only when it holds a transmit credit for that
port and class, two of each, returned by the port as its transmit queue drains.
The dispatch sends at most one beat per cycle, into the transmit register of
its port. A response whose port holds a credit for responses goes first.
Otherwise the dispatch grants a request, round robin over the ports that hold a
credit for requests and have a request waiting, and sends that port's oldest
request.

Behind the lookup stage each port has a request queue of two entries in the
dispatch, so up to four requests for one port are held beyond the lookup stage,
two in the port's transmit queue and two in the dispatch. A request reads its
route entry as it moves into the lookup stage. From there it goes straight to
its port's transmit register when its port's queue is empty and the grant picks
its port, and otherwise it moves into its port's queue, which it can do
whenever the queue has room. A request for a port whose queue is full waits in
the lookup stage, and the beats behind it wait too, whatever their port.
Requests for one port are sent in the order in which they were accepted. A load
takes its pool credit as it enters the lookup stage, so a load held for a pool
credit waits at the head of the input stage before it reads its entry.
Responses have an input stage of their own, which serves all four ports, and a
response for a port whose credits for responses are taken holds up the
responses behind it.

Sustained rate
--------------

Each port sends a new frame every 8 cycles and delivers one every 8 cycles,
all four ports at once, with the PHY latency and lane skew at their limits,
when the local fabric offers its beats on ``fab_in_req`` to the ports in turn
(two beats per port, 0, 0, 1, 1, 2, 2, 3, 3, loads and stores alternating)
and takes every beat on ``fab_out_req`` and ``fab_out_rsp`` when offered, and
each far end also sends loads and stores alternating, as a port of this design
under the same workload does. The testbench measures this workload as
``frame_interval_cycles``, 8.00 for every seed from 1 to 1000 of its
``workload`` run (run ``doc-15-3``). Its starts case (``+test=starts``, run
after ``+test=random_order`` in the default run list) checks the same rate
over 80 link starts from power-on, in which the far ends begin their init
exchange up to 255 cycles apart and the ports' slots and the far ends' loads
fall in varied phases (``start_frame_interval_cycles``, :doc:`interface`, Top
ports).

A port sends its responses before its requests, so a port whose far end's
loads arrive together with its own requests falls a few slots behind and keeps
both of its credits for requests taken. Its requests then wait in its queue in
the dispatch, and the lookup stage goes on taking beats for the other ports,
so their transmit queues do not run dry.

The rate does not hold for every order or mix of beats. ``fab_in_req`` has one
input stage and one lookup stage for all four ports, and a beat for a port
whose request queue is full waits in the lookup stage and holds up the beats
behind it for the other ports. The testbench measures two such workloads:

* Ports in turn, kinds drawn at random. The beats are offered to the ports in
  turn as above, and the kind of every frame (load or store) in both
  directions and every answer time are drawn at random, from 2 to 12 cycles
  at the far ends and from 1 to 8 at the local fabric. A port whose far end
  happens to send more loads sends more responses, falls more than two
  requests behind and fills its queue. Over a window of 2,000 cycles, the
  slowest port sends a new frame every 8.37 to 9.86 cycles over seeds 1 to
  1000 (``mixed_frame_interval_cycles`` of the ``workload`` run's second
  phase, mean 8.87, run ``doc-15-3``). The figure is reported and not
  bounded.
* Ports drawn at random, kinds alternating. Its figure, its conditions and the
  testbench's bound are given in :doc:`interface` (Top ports).

With both the ports and the kinds drawn at random the testbench measures no
rate. In every workload above each port still receives a new frame every 8
cycles. This is a known limit of the design.

Link start and recovery
-----------------------

A port's link control has three states: quiesce, init and up. Quiesce follows
the core reset, and from up the loss of lane lock, an init frame with its ack
flag clear, and ``cfg_down_limit`` replays without ack progress. It drains the
port, answers the ledger's outstanding loads with error responses and lasts
until every load delivered to the fabric has been answered. Init exchanges
init frames with the far end, and up carries traffic. Lane lock loss restarts
the link only from up. In quiesce it starts the settle time again, and in init
it changes nothing. The states, their transitions and the init handshake are
given in :doc:`partition` (Link start and recovery). The cases that shaped
them are listed under Cases settled in the plan.

While a port is not up, it answers loads from the top with error responses,
drops stores and responses from the top, and keeps returning transmit credits,
so that a link that is down holds up none of the other three ports (case S3).

Clocks
------

=============== ======================================= ========= ============== =============
clock           source                                  period    mode           uncertainty
=============== ======================================= ========= ============== =============
``clk_core``    port ``clk_core``                       7.5 ns    func           setup 225 ps,
                                                                                 hold 50 ps
\                                                       6.667 ns  func150        as above
``clk_axi``     ``clk_core`` divided by two in          15.0 ns   func           as above
                ``link_clock_divider``                  13.334 ns func150        as above
``clk_axi_out`` ``clk_axi`` forwarded on port           15.0 ns   func           as above
                ``axi_aclk``                            13.334 ns func150        as above
``clk_scan``    port ``clk_core``                       40.0 ns   shift, capture as above
=============== ======================================= ========= ============== =============

No clock is asynchronous to another. Every rising edge of ``clk_axi`` falls on
a rising edge of ``clk_core``, and the PHY's elastic buffers hand the lanes
over on ``clk_core``. Paths between ``clk_axi`` and ``clk_core`` are therefore
timed as single-cycle paths of one ``clk_core`` period, and no synchronizer
carries data. The
AXI4-Lite master runs on ``axi_aclk``, and the AXI4-Lite budgets count from
that pin.

Only the AXI4-Lite channel state (ready and valid flags, held addresses and
data, read data) runs on ``clk_axi``. The register file and the route table
run on ``clk_core``, so that clock edges reset them while ``clk_axi`` is
stopped. A write lands at the ``clk_core`` edge that is also the ``clk_axi``
edge raising ``axi_bvalid``, and reads pass a ``clk_core`` register loaded one
``clk_core`` cycle before the ``clk_axi`` edge that returns them, so a read
meeting a write at one edge returns the old value (:doc:`interface`, AXI4-Lite
port).

Modes
-----

========= ============= =========== ===================================================
mode      ``test_mode`` ``scan_en`` analysis
========= ============= =========== ===================================================
func      0             0           setup and hold at 133 MHz, all port budgets
func150   0             0           setup and hold at 150 MHz, all port budgets; the
                                    layout is closed against it
shift     1             1           scan shift at 25 MHz, setup and hold
capture   1             0           scan capture at 25 MHz, analysed and repaired for
                                    hold
========= ============= =========== ===================================================

With ``test_mode`` high, the divider is bypassed and every register, those of
the AXI4-Lite block included, runs on ``clk_scan`` from the ``clk_core`` pin.
The reset pins then drive the resets directly, bypassing the synchronizers.
The register file still takes a write only in every other cycle, so the
AXI4-Lite port is not supported for functional use in ``test_mode``.

Capture is a mode of its own because neither of the others covers it. In func,
the AXI4-Lite registers are clocked through the divider, and in shift every
register takes its scan input. In capture the functional paths between the
core and the AXI4-Lite block are clocked from the bypass, with a different
insertion delay at each end, so their hold is checked and repaired there.
Setup in capture has the whole 40 ns period and is not critical.

Clock gating
------------

Registers that hold in most cycles are clocked through a clock gate. Every
gate is an instance of ``link_clock_gate``, the wrapper of the kit's
sg13g2_slgcp_1, and every gate sits on ``clk_core``. The gates of release 1.1
were placed on the wide buffers and frame registers. Release 1.2 adds gates
on the deskew, the receive framer, the receive check, the ledger, both CRC
registers and the status counters in the partition, and on the route table,
the configuration registers and their copies, ``read_hold`` and
``route_drops`` in the top. It also narrows the enables of eight gates of the
top.

The gates keep these rules:

* A gate added in release 1.2 takes ``scan_en | test_mode`` as its test
  enable (``test_enable`` in ``link_port``, ``gate_test_enable`` in
  ``link_top``, each made once), so it stands open in shift and in capture. A
  gate of release 1.1 takes ``scan_en`` alone, stands open in shift and
  follows its enable in capture.
* A register behind a gate added in release 1.2 keeps its own load
  condition, and the gate's enable is that condition or a superset of it, so
  the gate removes only edges at which the register would have held. The
  exceptions are the deskew rows and the receive framer's words, which are
  written by position behind their gates, and the update of both CRC
  registers and the ledger's allocation registers, whose load condition was
  moved into the gate's enable. These registers load at every edge while
  their gate stands open, which in capture is every edge. The gates of
  release 1.1 are the write select of their registers.
* No value at a port changes, and no pipeline stage or cycle count changes.
  Inside the partition, a few registers now hold where release 1.1 loaded a
  value that nothing reads: the receive framer's words during a slot (they
  agree with release 1.1 from word 5 of a slot to word 1 of the next),
  ``lookup_node`` and ``lookup_tag`` between lookups (read only with
  ``lookup_done``), and ``plus_one`` between reset and its counter's first
  step. At the top, the narrowed gates no longer load a beat that bypasses to
  the head of an output stage into the entry at the write pointer, nor a beat
  accepted into an empty input stage's head into its skid register. Nothing
  reads those values.
* A gate serves at least 16 flops in the partition and 28 at the top. A
  gate of fewer flops would drive them directly and form a clock class about
  0.25 ns earlier than the banks behind two buffer levels, against 77 ps of
  core skew margin (:doc:`design_review`, G3).

In simulation, a register with an asynchronous reset takes its reset value
only at an edge of its gated clock or of its reset net, and the synchronized
resets start low without an edge in the testbench. At the top, every added
gate in front of reset registers therefore also opens while that reset is
asserted (``| ~rst_n`` or ``| ~config_rst_n``). Without the term the first
RTL run read 0 from ``POOL_SIZE``, ``REPLAY_TIMEOUT``, ``DEST_LIMIT`` and
``DOWN_LIMIT`` after reset, and the workload ran at 16 cycles per frame. The
term adds clock edges only in reset, where the ungated registers get them
too. The partition's gates take no reset term. Every register behind an added
gate of the partition resets to 0, the value at which simulation starts it,
or has a reset value that is never read. ``plus_one`` of the status counters
resets to 0 (1 in each segment in release 1.1) and is first read when the
lowest segment wraps, long after a step has loaded it. ``dest_open`` of the
ledger resets to ``8'hFF`` and stays on the ungated clock. The first bench
run with it behind the count gate failed every load.

Gates of the partition
~~~~~~~~~~~~~~~~~~~~~~

Instance names are relative to ``link_port``. The five ledger gates are
instances of ``link_port``: ``link_ledger`` gives their enables as outputs
and takes the gated clocks as inputs, so that it still elaborates alone for
its forwarding proof. Flop counts are those of the RTL. The synthesis of
commit aec18e5 keeps 303 and 298 flops in the two transmit queue classes'
entries and the RTL's count in every other group, 5,945 flops behind the 44
gates of its 6,575 registers (release 1.1: 4,726 of 6,564 behind 17).

.. list-table::
   :header-rows: 1
   :widths: 27 8 27 26 12

   * - gate
     - release
     - enable
     - registers
     - flops
   * - ``u_deskew.g_row[N].u_gate``, N from 0 to ``DESKEW_DEPTH`` - 2
     - 1.2
     - row N is written in this cycle (``write_row == N``)
     - row N, one 64-bit word of all four lanes
     - 64 each, 448 at depth 8
   * - ``u_rx_framer.g_word[N].u_gate``, N from 0 to 4
     - 1.2
     - word 5 - N of the slot is on the aligned word
       (``slot_word == 5 - N``)
     - word N of ``frame_words`` (word 4 is the header, words 3 to 0 the
       payload)
     - 64 each, 320
   * - ``u_rx_framer.u_crc_gate``
     - 1.2
     - slot start or a word from 1 to 5 (``slot_start || capture``)
     - ``crc``
     - 32
   * - ``u_rx_check.u_sequence_gate``
     - 1.2
     - a frame reaches its CRC compare, or the link starts
       (``frame_valid || link_start``)
     - ``rx_expected_seq``, ``rx_send_nack``, ``rsp_lookup_tag``
     - 20
   * - ``u_rx_buffer.g_req_entry[N].u_gate``, N from 0 to 6
     - 1.1
     - a request is written into entry N
       (``req_write && req_write_index == N``)
     - request entry N: store, destination, tag, address, data
     - 295 each, 2,065
   * - ``u_rx_buffer.g_rsp_entry[N].u_gate``, N 0 and 1
     - 1.1
     - a response from the link reserves entry N or a local response fills
       it (``fill``, that is ``(rsp_reserve || local_write) &&
       rsp_write_index == N``)
     - data, ``zero`` and ``error`` of entry N
     - 258 each, 516
   * - ``u_rx_buffer.u_route_gate``
     - 1.2
     - a local response is written or a lookup commits
       (``local_write || rsp_commit``)
     - node and tag of both response entries
     - 30
   * - ``u_rx_buffer.u_beat_gate``
     - 1.1
     - a beat leaves for the top (``req_beat || rsp_beat``)
     - ``rx_header[46:0]``, ``rx_data``
     - 303
   * - ``u_tx_queue.g_class[C].u_head_gate``, C 0 (requests) and 1
       (responses)
     - 1.1
     - the head entry loads from the bus or from the tail (``head_load``)
     - head entry, header and data
     - 304 each
   * - ``u_tx_queue.g_class[C].u_tail_gate``, C 0 and 1
     - 1.1
     - a second beat is written behind the head (``tail_load``)
     - tail entry, header and data
     - 304 each
   * - ``u_ledger_used_gate``
     - 1.2
     - an allocation, a lookup's data stage or the sweep's clear at word 135
       (``alloc_valid || lookup_data_valid || (state == SWEEP_ZERO &&
       index == 135)``)
     - ``tag_used``
     - 128
   * - ``u_ledger_search_gate``
     - 1.2
     - the cycle after the bitmap's gate opened, and the first cycle after
       reset (``bitmap_written``)
     - ``group_free``, ``group_first``
     - 40
   * - ``u_ledger_alloc_gate``
     - 1.2
     - a load takes a link tag (``alloc_valid``)
     - ``inc_dest``, ``alloc_write_tag``, ``alloc_write_word``
     - 42
   * - ``u_ledger_lookup_gate``
     - 1.2
     - a lookup in any of its three stages (``rsp_lookup_valid ||
       lookup_read_valid || lookup_data_valid``)
     - ``lookup_read_tag``, ``lookup_data_tag``, ``lookup_node``,
       ``lookup_tag``, ``dec_dest``, ``retire_write_tag``
     - 39
   * - ``u_ledger_count_gate``
     - 1.2
     - a destination count in its data or write stage
       (``count_data_valid || count_write_valid``)
     - ``count_write_dest``, ``count_write_value``, ``count_written_dest``,
       ``count_written_value``
     - 16
   * - ``u_tx_framer.u_header_gate``
     - 1.1
     - word 0 of every slot (``first_word``)
     - ``header``
     - 64
   * - ``u_tx_framer.u_payload_gate``
     - 1.1
     - word 0 of a data slot (``first_word && kind == KIND_DATA``)
     - ``payload``
     - 256
   * - ``u_tx_framer.u_crc_gate``
     - 1.2
     - words 0 to 5 of a slot (``active && word_index <= 5``)
     - ``crc``
     - 32
   * - ``u_status.g_counter[N].u_count_gate``, N from 0 to 6
     - 1.2
     - counter N steps, or stepped in the cycle before
       (``step[N] != 0 || stepped[N]``)
     - ``value`` (32) and ``plus_one`` (24) of counter N
     - 56 each, 392

The 28 gates of release 1.2 serve 1,539 flops. Release 1.1's single gate of
the receive framer's words (``u_frame_gate``, enable ``capture``) is
replaced by the five word gates, since the framer now writes each word by
its position in the slot instead of shifting the words along.

Gates of the top
~~~~~~~~~~~~~~~~

Instance names are relative to ``link_top``. The route table's ``rst_n`` is
the configuration reset. Flop counts are those of the RTL. In the sign-off
of release 1.2 (``lt-so-12``, power breakdown ``pw-2``) 7,527 of the top's
7,711 registers, latches included, are behind the 58 gates.

.. list-table::
   :header-rows: 1
   :widths: 27 8 27 26 12

   * - gate
     - release
     - enable
     - registers
     - flops
   * - ``u_route_table.g_group[N].u_write_gate``, N from 0 to 31
     - 1.2
     - a route write into entries 8N to 8N + 7, or reset
       (``group_write | ~rst_n``, with ``group_write = write_enable &
       write_index[7:3] == N``)
     - the group's eight route entries
     - 48 each, 1,536
   * - ``u_axi_regs.u_config_gate``
     - 1.2
     - a register write to word addresses 0 to 7, or reset
       (``config_write | ~config_rst_n``, with ``config_write =
       register_write & write_address[9:3] == 0``)
     - ``pool_size``, ``replay_timeout``, ``dest_limit``, ``down_limit``,
       ``status_select``
     - 38
   * - ``u_axi_regs.u_read_gate``
     - 1.2
     - a read is held in the ``clk_core`` cycle before its ``clk_axi`` edge
       (``read & axi_phase``)
     - ``read_hold``
     - 32
   * - ``u_stageN.u_config_gate``, N from 0 to 3
     - 1.2
     - the cycle after a configuration write, or reset
       (``config_load | ~config_rst_n``, with ``config_load`` the
       registered ``config_write``)
     - ``cfg_replay_timeout``, ``cfg_dest_limit``, ``cfg_down_limit``,
       ``cfg_status_select``
     - 28 each, 112
   * - ``u_dispatch.u_drops_gate``
     - 1.2
     - a store to an invalid route is dropped, or reset
       (``b_drop | ~rst_n``)
     - ``route_drops``
     - 32
   * - ``u_dispatch.u_input_req.u_skid_gate``,
       ``u_dispatch.u_input_rsp.u_skid_gate``
     - 1.1, narrowed
     - a beat is offered while the head is full and the skid empty
       (``~skid_valid & in_valid & head_valid``, in release 1.1
       ``~skid_valid & in_valid``)
     - skid register
     - 304 each
   * - ``u_merge.u_stage_req.g_entry[N].u_entry_gate``,
       ``u_merge.u_stage_rsp.g_entry[N].u_entry_gate``, N from 0 to 2
     - 1.1, narrowed
     - a beat is stored behind the head at write pointer N
       (``store & write_pointer == N``, with ``store = in_valid & ~bypass``,
       in release 1.1 ``in_valid & write_pointer == N``)
     - entry N
     - 304 each, 1,824
   * - ``u_dispatch.u_input_req.u_head_gate``,
       ``u_dispatch.u_input_rsp.u_head_gate``
     - 1.1
     - the head is free or taken and a beat is waiting
       (``(pop | ~head_valid) & (skid_valid | in_valid)``)
     - head register
     - 304 each
   * - ``u_dispatch.u_lookup_gate``
     - 1.1
     - a beat advances into the lookup stage (``a_advance``)
     - the lookup stage's beat and route entry
     - 306
   * - ``u_dispatch.g_queue[N].u_head_gate``, N from 0 to 3
     - 1.4
     - the head entry of port N's request queue loads from the lookup stage
       or from the tail (``head_load``)
     - head entry (load, tag, address, destination, data)
     - 295 each, 1,180
   * - ``u_dispatch.g_queue[N].u_tail_gate``, N from 0 to 3
     - 1.4
     - a second request is written behind the head (``tail_load``)
     - tail entry (load, tag, address, destination, data)
     - 295 each, 1,180
   * - ``u_merge.u_stage_req.u_head_gate``,
       ``u_merge.u_stage_rsp.u_head_gate``
     - 1.1
     - the head is free or leaving and a beat is available
       (``head_free & (from_entry | in_valid)``)
     - head register, which drives the ``fab_out_*`` pins
     - 304 each
   * - ``u_merge.u_pair_west.u_beat_gate``,
       ``u_merge.u_pair_east.u_beat_gate``
     - 1.1
     - either port of the pair has a beat (``outer_valid | inner_valid``)
     - ``pair_header``, ``pair_data``
     - 304 each
   * - ``u_stageN.u_beat_gate``, N from 0 to 3
     - 1.1
     - the dispatch sends to port N (``send``)
     - ``tx_header``, ``tx_data``
     - 304 each

``config_load`` is a new register in each port stage, reset to 0 by the
configuration reset. The register file changes only at an edge at which
``config_write`` is high, so the copies load at the next edge, as in
release 1.1, and hold at every other. The 39 gates of release 1.2 serve 1,750
flops, and the eight gates of the request queues, added in release 1.4, serve
2,360 more. The narrowed gates' enables take ``out_ready`` (through
``bypass``) and ``head_valid``, and keep ``scan_en`` as their test enable.

Registers left ungated
~~~~~~~~~~~~~~~~~~~~~~

================================== =================================================
registers                          reason
================================== =================================================
lane input and output registers    new data in nearly every cycle and no enable
(128 in each partition)
deskew aligned word, idle runs,    change in every cycle while the lanes are
ages, ``write_row``, ``read_row``, searched or locked
slot timeout, lock
the SRAM wrappers' read data       load in every cycle, and a gate on the read
registers (85 in each partition)   enable is not part of this release
groups under 16 flops              a gate of fewer flops forms an early clock class
                                   (G3): ``next_seq`` (12) and the read address of
                                   ``link_replay``, ``loads_open`` (8) of
                                   ``link_control``, ``fields_sent`` (10) of the
                                   transmit framer, and every state, index, count
                                   and flag register of the partition's units
``dest_open`` (8) of the ledger    reset value ``8'hFF`` (the reset hazard above)
``status_data`` (32)               its enable would compare the ``status_select``
                                   pins, whose budget is 2.25 ns
``clk_axi`` registers (80)         the ``clk_axi`` branch is built by the clock
                                   hook and reported as a group of its own
                                   (:doc:`design_review`, D2), and a gate there
                                   would save at most 0.15 mW
divider register, the divider's    clock generation and resets are never gated
stages and both reset
synchronizers
transmit credit counters (16) and  their enables come from the send decision and
the credit pool (10)               ``fab_out_rsp_ready`` too late for a gate, and
                                   are true in most cycles
the arbiter, the output and input  change at most edges or must clear each cycle
stages' pointers, counts and
flags, the request queues' counts
and the grant's turn, the port
stages' ``tx_valid``, credit
return pulses and ``config_load``
================================== =================================================

In all, 630 of the partition's 6,575 registers (synthesis of commit aec18e5)
and 179 of the top's 7,703 (80 of them on ``clk_axi``) are not gated.

The gating was checked by the testbench and by sign-off's design, bench,
coverage and mutant checks on the RTL of commits 3dc255c and aec18e5
(:doc:`design_review`, Review of the clock-gating plan), and at release 1.2
by the full sign-off of both levels (``so-13``, ``lt-so-12``: equivalence,
gate-level runs, clock and clock-gating checks in every mode and corner,
power) and the own checks (``oc-11``: flat timing and the clock report with
every gated sink, scan shift through all eight chains, four-state check).
The gates of the request queues have been run only in the testbench
(``doc-15-1``).

Resets
------

Both resets are asserted low and asynchronously, and both are released through
a two-stage synchronizer (``link_reset_sync``).

============== ======================================================================
reset          action
============== ======================================================================
``rst_core_n`` Resets every core register of the four partitions and of the top at
               once. The synchronized reset reaches the partitions' ``rst_n`` pins
               on a buffered net of its own, apart from the top's registers
               (:doc:`floorplan`, Partition and stage reset nets). The divider samples the
               synchronized reset through two more stages, ends a high phase of
               ``clk_axi`` already begun and then holds ``clk_axi`` and ``axi_aclk``
               low. The configuration registers, their copies in the port stages
               and the route table are held in reset while the divider is stopped.
               After the release, each port clears its ledger before it returns its
               first transmit credit. Beats held in the fabric output stages are
               dropped, so ``fab_out_req_valid`` and ``fab_out_rsp_valid`` fall with
               the pin, and no beat formed before the reset leaves after it.
``rst_axi_n``  Resets the AXI4-Lite channel state only: the ready and valid flags,
               and any write or read that has been accepted but has not yet taken
               effect. The configuration registers and their copies, the route
               table and all traffic are left alone.
============== ======================================================================

Minimum lengths
~~~~~~~~~~~~~~~

``rst_core_n`` must be held low for at least four ``clk_core`` periods (30 ns
at 133 MHz, 26.7 ns at 150 MHz).
The core registers and the synchronizer clear as soon as the pin falls, so the
minimum is set by the divider. Its stop request passes the core synchronizer's
asynchronous clear and then two stages of its own, so the run flag falls by
the third rising edge of ``clk_core`` after the pin falls, and ``clk_axi`` is
low by the fourth. A pulse of four periods holds the pin low until then, so
the divider has parked before the release begins.

``rst_axi_n`` must be held low for at least two ``clk_axi`` periods (30 ns at
133 MHz, 26.7 ns at 150 MHz),
and every pulse must contain a rising edge of ``clk_axi`` that falls clear of
the assertion. The register file has then seen the write enable low at an
edge before the release starts, and an AXI4-Lite master clocked by
``axi_aclk`` sees the slave idle for at least one edge. While ``clk_axi`` is
stopped by a core reset, ``rst_axi_n`` still clears the channel at once, but a
pulse asserted then must stay low past ``clk_core`` edge 5 of the release
sequence below, the first ``clk_axi`` edge. A pulse that begins and ends while
``clk_axi`` is stopped is not supported.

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
4           divider run flag set; configuration registers, their copies in the
            port stages and route table released
5           first rising edge of ``clk_axi`` and ``axi_aclk``
139         each port leaves quiesce and enters init
140, 141    each port pulses ``tx_credit_req`` and ``tx_credit_rsp``, returning
            its first two credits of each class, 138 and 139 cycles after its
            ``rst_n`` is released; the top may send it a beat from edge 143
141         preamble of each port's first init frame on its lane output
=========== ===================================================================

A port leaves quiesce after a core reset only once its ledger clear is
complete and its 64 settle cycles have passed.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone stops ``axi_aclk`` and freezes the AXI4-Lite channel for
its duration without clearing it. A write whose address and data were both
held when the configuration registers entered reset takes effect at the first
``clk_axi`` edge after the restart, on top of the reset values, and is
answered OKAY. A write that took effect at the last ``clk_axi`` edge before
the stop is cleared by the reset and is still answered OKAY. A read that
would have completed at the first ``clk_axi`` edge lost to the stop completes
at the first ``clk_axi`` edge after the restart, with the value that its
register held in the ``clk_core`` cycle after the last ``clk_axi`` edge before
the stop. A configuration register or route entry then returns its value from
before the reset (or that of a write that took effect at that edge), or its
reset value where the configuration registers had already entered reset in
that cycle. A core-domain register (``POOL_USED``, ``ROUTE_DROPS``,
``STATUS_PORTn``) returns a value sampled after the reset asserted. On the
links, each port drives idle words and sends nothing until it has left
quiesce and started the init exchange. Its far end
loses lane lock after 256 cycles without a slot start, or receives an init
with the ack flag clear, and restarts too. Loads that the local fabric issued
before the reset are never answered, and responses to loads that the block
delivered to the fabric before the reset must be dropped by the fabric
(:doc:`integration`).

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
into a register beside the macro with no logic in between. A read is
therefore used two cycles after its address is presented. The macros have no
reset. A write cut short by a core reset may leave its word corrupt, which is
harmless: the ledger is cleared after every core reset, and the replay buffer
is read only at words written since.

The macros' data and control inputs ask for up to about 1.0 ns of hold at the
slow corner, which the replay write path and the ledger's pipeline must meet
with hold buffers that do not eat the read path's setup slack.

Spare cells and metal revision
------------------------------

Both levels carry spare cells and a metal-programmable revision in their base
layers from release 1.3, so that a change of function found after the masks
exist costs metal masks only. The spare cells stand in clusters of one fixed
mix on a regular grid (:doc:`floorplan`, Spare cells).

==================== ===== ===============================================
cell                 count role
==================== ===== ===============================================
``sg13g2_inv_2``     2     inversion, inverter pairs for hold or drive
``sg13g2_nand2_1``   1     logic
``sg13g2_nor2_1``    1     logic
``sg13g2_a21oi_1``   1     logic, an AND into an OR
``sg13g2_o21ai_1``   1     logic, an OR into an AND
``sg13g2_mux2_1``    1     selection
``sg13g2_xor2_1``    1     comparison, parity
``sg13g2_buf_4``     2     repeaters for timing repair in metal
``sg13g2_sdfrbpq_1`` 2     the design's scan flip-flop with reset
``sg13g2_tielo``     4     ties every spare input low, 8 loads at most
``sg13g2_tiehi``     1     open, a constant 1 for a metal change
==================== ===== ===============================================

The spare cells are not in the RTL or in the synthesized netlist. The layout
flow creates them after global placement, ties their inputs and leaves their
outputs open, so that the RTL keeps only the function and the equivalence
checks see cells that drive nothing. The gates, the tie cells and their nets
are marked do-not-touch, so that no repair resizes, removes or buffers them.
The kit's fanout limit of 8 holds on the tie cells too, hence four low tie
cells to a cluster. Legalization moves the clusters by a few microns, and a
cluster that falls in a placement region joins it.

The spare flip-flops have their clock, data, scan input, scan enable and
reset tied low. They are held in reset with no clock, so they add no load to
the clock tree, no skew and no insertion (the ``clk_axi`` registers keep
their margin), and draw leakage only. They stand outside the scan chains and
the scan checks. A metal change that uses one connects its clock to the
nearest leaf net of the tree and its reset to the domain's reset net. The
flip-flops are not marked do-not-touch, since the tree builder stops on a
flip-flop that it may not touch.

``REVISION`` (:doc:`interface`, Registers) tells the silicon apart. Its
base-layer revision is a constant of the RTL (``BASE_REVISION`` in
``link_axi_regs``). Each bit of its metal revision comes from a
``link_metal_bit``, which holds a low and a high tie cell marked do-not-touch
and reads the one that its parameter names, so that synthesis folds neither
constant into the read logic and keeps the open cell. The flow places the
open cell beside the one in use. A metal revision moves the wire from one to
the other.

A metal release keeps the base layers of an earlier release and changes its
function in metal alone. Its ``make signoff`` rebuilds the base release from
that release's commit, holds the rebuilt layouts to the checksums recorded at
the base release, and applies each level's patch to the routed databases:
spare and tie cells are connected, the touched nets' wires are removed
between incremental global routes, and the router routes them again. The
signals that a patch reads are found by function in the base netlist, never
by name alone. No instance is added, removed, moved or resized, which the
patch stage checks and sign-off's frozen check proves against the rebuilt
base (base layers, placement, pins and outline).

Latencies
---------

The latencies below hold with every stage on the way empty, the link up and
the credits in hand. Each counts ``clk_core`` edges from the edge at which the
first event happens (a registered signal rises, or a handshake's valid and
ready are sampled high) to the edge after which the second is seen, and each
is exact unless a bound is given. The receive pipeline, the nack-to-replay
path and the partition-to-fabric path are counted under Sizes and margins, and
the receive bus, transmit credit and status timing in :doc:`interface`.

============================================= ========================================== ==============
from                                          to                                         cycles
============================================= ========================================== ==============
``rx_pending_req`` or ``rx_pending_rsp``      grant                                      at least 1
``fab_in_req`` handshake                      ``tx_valid``                               2
``fab_in_rsp`` handshake                      ``tx_valid``                               1
``fab_in_req`` handshake of a load to an      error response on the ``fab_out_rsp``      6
invalid route                                 pins
``tx_valid``, transmitter idle                preamble on the lane output                3
``tx_valid``, transmitter idle                header on the lane output                  4
``tx_valid``, transmitter idle                the credit pulse that returns its entry    4
============================================= ========================================== ==============

Sizes and margins
-----------------

Receive pipeline
~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which word 6 of a frame is on its latest lane input.
The latest lane reads the deskew row written in the cycle before, so the
counts do not depend on the skew or on ``DESKEW_DEPTH``.

======== ================== ====================================================
cycle    unit               register contents
======== ================== ====================================================
1        ``link_lane_rx``   lane input register
2        ``link_deskew``    the register file's row at ``write_row``, which
                            the latest lane reads at its ``read_row``
3        ``link_deskew``    aligned word
4        ``link_rx_framer`` CRC compare (``frame_valid``, ``frame_crc_ok``);
                            ``rx_good`` and the frame's fields are valid
5        ``link_rx_check``  expected sequence number, ``rx_send_nack``; a
                            request in its buffer entry, ``rx_pending_req``;
                            link credits and the replay window updated
8        ``link_ledger``    answer to a response's lookup
9        ``link_rx_buffer`` ``rx_pending_rsp`` for a response
======== ================== ====================================================

A header formed by the framer in a cycle carries the ack, nack and credit
values held in that cycle and is on the lane output in the next one. A nack
caused by a frame whose word 6 is on the latest lane in cycle 0 is therefore
first carried by a header formed in cycle 5 or later.

Request buffer depth
~~~~~~~~~~~~~~~~~~~~

Port A sends requests to port B at one per 8 cycles. Each request slot in B's
buffer passes through a loop: it drains to the top, its credit is sent in one
of B's headers, A takes the credit and sends a request, and that request fills
the slot again. The buffer must hold every slot of that loop. The count below
takes the PHY latency at its limit of 4 cycles each way, the largest lane
skew (``DESKEW_DEPTH`` less 2, 6 words at the depth of 8) in both directions,
B's transmitter busy with back-to-back slots, so that B forms a header every
8 cycles, and A starting each request as soon as it holds the credit. Cycle 0
is the cycle in which B's framer forms one of its headers.

======== =============================================================
cycle    event
======== =============================================================
0        B forms a header with the running count that it holds
1        header on B's lane output
6        word 6 (CRC) on B's lane output
10       word 6 at A's lane input, earliest lane (PHY, 4 cycles)
16       word 6 on A's latest lane (skew, 6 cycles)
17 to 20 A: lane register, deskew, aligned word, CRC compare
21       A holds the credit and chooses a request slot
23       preamble on A's lane output
29       word 6 on A's lane output
33       word 6 at B's lane input, earliest lane
39       word 6 on B's latest lane
40 to 43 B: lane register, deskew, aligned word, CRC compare
44       the request is in B's buffer and ``rx_pending_req`` is high
45 + g   the top grants it, after a grant wait of g cycles
47 + g   the beat leaves on ``rx_valid``, the slot drains and the
         running count rises
56       B forms its seventh header after cycle 0
======== =============================================================

The header formed at cycle 56 carries the drained slot when 47 + g <= 56.
Each slot then completes the loop in exactly seven header periods (56
cycles), and seven slots carry one request every 8 cycles with a grant wait
of up to 9 cycles. The round robin over nine requesters lets at most the
eight others go first while the output stage has room, so a wait of 9 covers
it. A longer wait delays one request by one frame period and does not
accumulate.

Six slots would need the drain by cycle 48, a grant wait of at most 1 cycle.
Without skew the drain comes at 35 + g, so six slots would suffice for
g <= 13, but with the largest skew in both directions they do not. The depth
is therefore 7. Seven is also the most that a 3-bit running count can return.
Credits held, requests in flight, occupied slots and drained slots not yet
reported always add up to the depth, so with 7 the count moves by at most 7
between two headers that the far end reads. With 8 it could move by 8, which
would read as no change.

Each word of largest skew beyond 6 adds 2 cycles to the loop (one each way).
With the depth fixed at 7, a ``DESKEW_DEPTH`` of 9, 10, 11 or 12 leaves a
grant wait of 7, 5, 3 or 1 cycles, and a deskew depth of 13 or more cannot
keep one request per 8 cycles at its largest skew.

Nack to replay
~~~~~~~~~~~~~~

The bound is 11 cycles, from word 6 of a frame carrying a nack at the latest
lane's input to the first replayed word at the lane output, with the
transmitter idle. The header is counted as the first replayed word, since it
is the first word read back from the replay buffer. The preamble is a
constant and leaves one cycle earlier. The framer has no output register of
its own, since the lane output register serves as one.

======== ======================= ===============================================
cycle    unit                    register contents
======== ======================= ===============================================
0        (input)                 word 6 of the nacking frame on the latest lane
1        ``link_lane_rx``        lane input register
2        ``link_deskew``         the register file's row at ``write_row``,
                                 which the latest lane reads at its
                                 ``read_row``
3        ``link_deskew``         aligned word
4        ``link_rx_framer``      CRC compare; ``rx_good``, and the nack is taken
                                 in the window with no replay running
5        ``link_replay``         send pointer rewound, ``replay_started``; the
                                 framer chooses the replay and presents the
                                 header's replay buffer address
6        ``link_tx_framer``      slot word 0, the preamble, formed; the replay
                                 macros sample the header's address
7        ``link_lane_tx``        preamble on the lane output; header in the read
                                 register beside the macros, formed with fresh
                                 ack, nack and credit
8        ``link_lane_tx``        header on the lane output
9 to 11                          spare
======== ======================= ===============================================

The count is 8 cycles, leaving 3 spare. If a slot is in progress when the
nack is taken, the replay starts when it ends, up to 7 cycles later. That
case is outside the bound, which asks for the transmitter idle.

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
the arbiter counts one latency for all of them. An error response of the
dispatch is granted like a port and enters the output stage three cycles
after its grant, in the slot that a port's beat would have taken. A beat that
finds earlier beats in the output stage waits behind them, which is queueing
and not part of the bound.

Output stage depth
~~~~~~~~~~~~~~~~~~

The arbiter reserves an output-stage entry when it grants and releases it when
the beat leaves on the pins. A beat granted at edge 1 is on the partition's
output at edge 3, in the pair register at edge 4 and in the head at edge 5,
and leaves at edge 6. Its entry can be granted again from edge 7, so each
entry is held 6 cycles. Four ports at one frame per 8 cycles, all of one
class, need 0.5 beats per cycle. Two entries would pass 0.33, and the four
built (the head register and three entries behind it) pass 0.67. After a long
stall of ``fab_out_req`` with every port's request buffer full and no
response waiting, the beats leave at edges R to R+3, R+6 to R+9, R+12 to R+15
and so on, where R is the first edge that samples ``fab_out_req_ready`` high.
Beats held in an output stage leave one per edge from the first edge that
samples its ready high, for as long as ready stays high.

Deskew depth and lane lock
~~~~~~~~~~~~~~~~~~~~~~~~~~

``DESKEW_DEPTH`` is 8 words per lane: a register file of ``DESKEW_DEPTH``
less 1 rows (7) and the aligned word register. Each row holds one 64-bit word
of all four lanes and has its own clock gate. ``write_row`` counts modulo
``DESKEW_DEPTH`` less 1 and selects the row that takes the lane input
registers' word at the end of each cycle, so every row is written once in
``DESKEW_DEPTH`` less 1 cycles. Each lane reads its 16 bits from the row at
its own ``read_row`` into the aligned word register. Both indices are
``$clog2(DESKEW_DEPTH - 1)`` bits wide and wrap after row ``DESKEW_DEPTH``
less 2. The largest lane skew accepted is ``DESKEW_DEPTH`` less 2, 6 words.
Trial synthesis of the partition on the RTL of commit 3465b94, which had a
shifting delay line of 7 words per lane in place of the register file, with
``DESKEW_DEPTH`` set to four values, gave these logic cell counts, without
buffers and ties:

============== ===========
DESKEW_DEPTH   logic cells
============== ===========
4              15,915
8              16,257
12             16,909
16             17,431
============== ===========

A depth of 13 would come nearest the planned 17,000 cells. The depth stays at
8, which accepts 6 words of skew, leaves the request buffer a grant wait of 9
cycles and keeps about 4% of the planned cells spare.

A lane's marker is a preamble symbol that follows at least 16 idle symbols on
that lane, so back-to-back slots never give one. Lock is taken at the latest
lane's marker when every lane has seen its own within ``DESKEW_DEPTH`` less 2
words. The row written in the cycle before holds a lane's word of age 0, so a
lane whose marker is k words old reads ``write_row`` less 1 less k. At lock
each ``read_row`` is loaded with ``write_row`` less the age of its lane's
marker, the row for that age in the next cycle, and from then on it advances
by one row with ``write_row``. After reset ``read_row`` is the last row. At
the largest skew a lane reads the row that is written at the end of the same
cycle, which still holds the old word. Losing lock and taking it again
reloads every ``read_row``. The aligned words are meant to equal those of
release 1.1's delay line, whose tap was the age of the marker. A cycle by
cycle comparison at depths 4, 8, 12 and 16 was run outside the repository and
is not kept in it (:doc:`design_review`, G2). Init frames must be far enough apart that no lane's marker
can be paired with another lane's marker of the next init frame. That needs
more than 2 x ``DESKEW_DEPTH`` - 12 idle words between word 7 of one init
frame and the preamble of the next, so the 16 idle words that the link start
guarantees serve depths up to 13 only.

A slot whose preamble or SFD word is corrupted is not recognized as a slot. It
is lost without being counted as a CRC error, and does not count toward the
four failures that drop lane lock. Go-back-N recovers a numbered frame lost
this way, and 256 cycles without a slot start drop the lock.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived from the top's, so that one set holds for
all four instances. Each counts from the mean clock arrival at the registers
and gives the share of the period that the top takes outside the partition:
the input delay of a partition input, or the output delay of a partition
output. The partition has the rest, the period less the budget and the setup
uncertainty of 0.225 ns. The partition's constraints and its sign-off
configuration carry the same maximum for every group, and the partition is
signed off against them.

One set of budgets, in nanoseconds, serves both functional modes, ``func`` at
7.5 ns and ``func150`` at 6.667 ns. The partition's side of every group is
therefore exactly 0.833 ns longer in ``func``, and a partition that closes
``func150`` also closes ``func``. The top's share of a north-edge group is
mostly wire and logic that does not shrink with the period, so each budget is
an explicit split of the 6.442 ns that the 150 MHz cycle leaves after setup
uncertainty: the top's share, a margin, and the partition's side. The top's
share is the worst of the four instances measured by flat timing on release
1.3.1 (run ``rel-13``, own checks ``oc-13``), and the partition's own delay is
the worst path through the group in its sign-off at 7.5 ns (``so-16``), both
at the slow corner. ``status_data``'s share is the expected one once the read
hold register stands in the middle of the north strip (:doc:`floorplan`, Top
placement regions). At the west end, where ``rel-13`` had it, the path from
``u_port3`` took 5.20 ns. Each margin is at least the 0.5 ns that flat timing
judges, with room for the top's next route.

=================== ===== ===== ====== ========= ======= =========
partition ports     dir   top   margin partition budget  partition
                          share        side              delay
=================== ===== ===== ====== ========= ======= =========
``rx_data``         out   2.94  1.06   2.442     4.00    1.10
``rx_header``       out   3.32  0.93   2.192     4.25    1.17
``rx_valid``        out   4.28  0.72   1.442     5.00    0.69
``rx_pending_*``    out   4.57  0.58   1.292     5.15    0.97
``tx_credit_*``     out   0.96  0.79   4.692     1.75    1.38
``status_data``     out   4.30  0.70   1.442     5.00    0.83
``tx_data``         in    1.09  1.91   3.442     3.00    1.94
``tx_header``       in    1.69  0.81   3.942     2.50    3.23
``tx_valid``        in    1.47  1.28   3.692     2.75    \-
``rx_grant_*``      in    2.18  0.82   3.442     3.00    1.67
``cfg_*``           in    1.94  0.81   3.692     2.75    3.13
``status_select``   in    0.70  0.80   4.942     1.50    3.83
``rst_n``           in    1.57  0.93   3.942     2.50    3.23
=================== ===== ===== ====== ========= ======= =========

All figures are in ns. ``tx_valid`` has no path of its own among the
partition's reported worst paths. On the 150 MHz trial ``t150-7``, with the
read hold register in its region, ``status_data`` took at most 3.92 ns
(``u_port0``; 3.69 ns at ``u_port3``), and every group kept at least 0.625 ns
of its budget, the closest being ``status_select`` at ``u_port3``
(``runs/speed_grade_trial.rst``). On release 1.4's layout (``rel-15``,
``oc-17``) ``status_data`` takes at most 3.84 ns (``u_port3``) and every group
keeps at least 0.597 ns, the closest being ``status_select`` at ``u_port1``.
Scan and test pins are constant in both
functional modes and keep 3.25 ns each way, inside half of either period. In
``shift`` and ``capture`` every port has the top's scan budget, 40% of the
40 ns test period.

The lane budgets are 4.00 ns in (``lane_rx_data``) and 4.25 ns out
(``lane_tx_data``). A partition that meets its own budgets must meet the
top's, so each lane budget holds the die pins' share of the mode (3.0 ns in
``func``, 40% of 6.667 ns in ``func150``), the top's lane row between the die
pin and the partition pin (a buffer, its wire and the hold padding that the
top's repair puts there), and the offset between the two levels' mean clock
arrivals. With the budgets counted from each level's own mean, an input
passes when its row takes at most the budget less the die share plus the
offset (the instance's mean less that of the top's registers), and an output
when its row takes at most the budget less the die share less the offset.
``func`` binds, with the larger die share. On ``rel-13`` the rows took
0.28 ns in and up to 0.77 ns out (``u_port1``), and the offset was +0.30 ns.
The clock plan now holds the offset within 0.1 ns, which leaves the rows
0.90 ns in and 1.15 ns out in ``func``. Flat timing judges every instance's
rows in both functional modes. The lane inputs also hold 0.3 ns beyond the
die pins' minimum of 0 ns, padded inside the partition, because the top's lane
row has room for little more than one buffer a lane.

Release 1.3.1 and earlier used one rule for the north edge at 133 MHz: the
top's worst share in two routes of the top plus 0.75 ns, rounded up to
0.25 ns. Reused at 150 MHz, it would leave ``status_data`` 0.44 ns on the
partition's side, less than a scan flip-flop's clock-to-output, and budgets set
per mode would let a ``func150`` pass hide a ``func`` miss
(:doc:`design_review`, K1 and K2).

On the north edge the top's side of a path is a register of the top, its wire
and its buffers, and for the receive groups the pair merge's multiplexer or
the arbiter. Each port's transmit register, the first register of its credit
returns and its copy of the configuration and status select sit in a band
over the partition, and the pair merges over the inner halves of their two
partitions (:doc:`floorplan`, Top placement regions). The partitions' reset
pins have a buffered net of their own from the reset synchronizer.

The top's share of a group is measured by flat timing at the slow corner in
func on the sign-off's parasitics of both levels, at the worst bit of each
group and instance: for a partition input, the arrival at the pin after the
instance's mean clock arrival, and for an output, the period less the setup
uncertainty, the partition's side and the flat slack. Flat timing fails
where a share comes closer than 0.5 ns to its group's budget, in ``func`` and
``func150`` (:doc:`design_review`, B3, F2 and K3).

On the release 1.1 layout ``rx_header`` at ``u_port0`` took 4.14 ns of its
4.25 ns. Its worst path ran from the partition's output buffer (drive 1) over
530 um to the pair merge's header select, on into the opcode decode of the
node fill (a three-input NOR with six loads, 350 um further north) and to the
``pair_header`` register above ``u_port1``. Every cell on it was of the
smallest drive, with slews of 1.1 to 1.2 ns, because the path met setup by
1.5 ns: the partition's output arrives well inside its budget, and the top's
repair stopped at zero slack, so nothing in the top's flow saw the budget. The
share therefore drifted with each route. The top's repair now holds every
north-edge pin of every instance to its group's budget less a margin
(``flow/scripts/top_budgets.tcl``): each partition output gets a maximum
delay through it to the top's registers, and each input a maximum delay to
it, both computed from the partition's mean clock arrival, which the
partition's views write for each corner. The margin is 0.8 ns after the clock
tree, where the top's share is estimated, and 0.55 ns in the post-route
repair on extracted parasitics, both in the mode that drives the flow
(``func150``).

The table gives the shares on the signed-off layout of release 1.2 (run
``rel-5``, own checks ``oc-11``) against that release's budgets, in ns, with
each group's margin and the worst share of release 1.1 (``oc-10``) for
comparison. Every group keeps at least
0.5 ns; the closest is ``tx_credit_*`` at ``u_port2``.

=================== ===== ======= ======= ======= ======= ======= ====== =======
group               dir   budget  u_port0 u_port1 u_port2 u_port3 margin 1.1 max
=================== ===== ======= ======= ======= ======= ======= ====== =======
``rx_data``         out   4.50    2.74    3.46    1.98    2.56    1.04   3.35
``rx_header``       out   4.25    2.87    3.05    2.53    2.93    1.20   4.14
``rx_valid``        out   5.50    4.23    1.82    2.03    4.16    1.27   4.79
``rx_pending_*``    out   5.50    4.44    4.11    3.77    4.33    1.06   4.73
``tx_credit_*``     out   1.75    0.78    0.66    0.94    0.67    0.81   1.29
``status_data``     out   6.00    3.14    2.88    4.05    4.73    1.27   4.30
``tx_data``         in    3.00    1.11    0.86    0.77    1.27    1.73   1.11
``tx_header``       in    3.25    1.88    1.36    1.07    1.36    1.37   1.66
``tx_valid``        in    3.00    1.30    1.23    1.15    1.39    1.61   1.35
``rx_grant_*``      in    5.00    2.54    1.26    1.10    2.47    2.46   2.46
``cfg_*``           in    3.50    1.62    1.61    1.52    1.67    1.83   1.83
``status_select``   in    2.25    0.80    0.66    0.73    0.93    1.32   0.88
``rst_n``           in    3.50    1.21    1.72    1.39    1.74    1.76   2.32
=================== ===== ======= ======= ======= ======= ======= ====== =======

Every minimum is 0 ns but that of the lane inputs, because the top owns the
wires between the levels and pads them for hold. Since the north budgets leave
the partition's side little for a path that crosses the partition in one
cycle, no path runs from a partition input to a partition output without a
register. ``scan_out`` comes from a lockup latch through an AND gate with
``test_mode``, so it is constant in func. The ``cfg_*`` and ``status_select``
inputs are launched, and ``status_data`` is captured, on ``clk_core`` in the
top.

Integration requirements
------------------------

The lane and fabric budgets count from the mean clock arrival at this block's
registers, which is the block's insertion delay, up to 5.1 ns. The PHY and the
fabric must therefore be clocked with that latency, as reported in the clock
report, or the budgets do not hold. This and the other duties of the chip are
in :doc:`integration`.

Cases settled in the plan
-------------------------

Working cases through the plan, the protocol models and the RTL found the
following faults. Each is settled here, and the fix is part of the contract.
:doc:`design_review` keeps the table of all findings with the checks that
cover them.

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
  The top serves all four ports from one dispatch, with one input stage and
  one lookup stage for the requests of the local fabric. A port whose link is
  dead stops returning transmit credits, and its request queue in the
  dispatch fills. The next beat for it then waits in the lookup stage, and the
  beats for the three other ports wait behind it until the port leaves up and
  returns credits again. A dead link is therefore detected: lane lock is lost
  after 256 cycles without a slot start or after four consecutive CRC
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

S8, a half-open link after a stale init
  B sends two inits with the flag clear. A takes the first, replies with the
  flag set, and B goes up. A then loses lane lock, passes through a short
  quiesce, takes B's second init, sets its flag again and goes up on B's next
  control frame, while B is still paired with A's previous epoch. Quiesce
  therefore lasts at least 64 cycles, so that the frames sent before it reach
  the far end and the far end's frames sent before it saw them come back
  (:doc:`partition`, Link start and recovery). Every frame received in
  quiesce is ignored, inits included. This case came from the message model.

S9, init and quiesce alternating for ever
  An end in init that fell back to quiesce on losing lane lock never met its
  far end. Quiesce with the ledger flush lasts about 400 cycles, longer than
  the far end's 256-cycle lock timeout, so each end's quiesce made the other
  lose lock during its init. Lane lock loss therefore restarts the link only
  from up. In quiesce it starts the settle time again, and in init it changes
  nothing. This case came from the RTL of the link control.

S10, credits taken from the old epoch
  A loses lane lock while B drains a request slot. B's next control frame,
  sent while B is still up, reaches A in init after A has reset its credits,
  and A adds the old count to the fresh credits. The ack, nack and credit
  fields are therefore read only while up, or from the frame that brings the
  port up, and only from control and numbered frames. Init frames carry none.
  This case came from the message model.

S11, a replay that skips the lost frame
  A new frame chosen in the cycle in which a nack rewound the window moved the
  send pointer once more, so the replay began one frame past the lost one. The
  new frame is now sent without moving the send pointer, and the replay covers
  it. A nack arriving while a replay runs is ignored, and an ack that releases
  frames during a replay moves the send pointer past them. This case came from
  the RTL of the replay window, and the replay pipeline model checks the read
  path that follows.

S12, one link tag answered twice
  A far end answers one load twice. The second response's lookup found the
  entry still valid, because the first one's retire write waited for the
  ledger's SRAM port. A lookup is now ok only while its tag is set in the
  ledger's bitmap of allocated tags, which the first response clears at once.
  The second response is discarded and counted in status counter 6. This case
  came from the RTL of the ledger.

S13, response lookups too close together
  The ledger needs response lookups at least 6 cycles apart. At 5, a lookup
  hits while the previous retire still waits for the SRAM port. The receive
  path asks at most once per slot, 8 cycles apart, and an assertion in
  ``link_ledger`` checks it. This case came from the ledger pipeline model.

S14, the node of a response to a local load
  The interface first gave a response on ``fab_out_rsp`` the node of its load
  as sent on ``fab_in_req``. A transmit beat carries one node, which for a
  request is ``{3'b000, port, dest}`` of the route, so the ledger cannot
  record the original node. A response now carries the route's node and the
  fabric's own tag, by which the fabric matches it.

Known limits
------------

The design as built has these limits, each stated where it applies.

* The sustained rate holds for the workload stated under Sustained rate, and
  not for loads and stores sent to ports at random.
* A slot whose preamble or SFD word is corrupted is lost without being
  counted (Deskew depth and lane lock).
* ``DESKEW_DEPTH`` can be raised only within the limits derived under Request
  buffer depth and Deskew depth and lane lock.
* The AXI4-Lite port is not supported for functional use in ``test_mode``.
* An AXI reset pulse must contain a rising edge of ``clk_axi`` (Minimum
  lengths).

150 MHz grade
-------------

Release 1.4 runs at 150 MHz at the slow corner, with the function, the
register map and every cycle at a port as at release 1.3.1, apart from the
dispatch's request queues (Flow control), on new base layers (``REVISION``
base 0x14, metal 0) of the same outline, with the spare clusters and the metal
revision's tie pairs. The layout of both levels is
closed against ``func150``, whose die-port shares are those of ``func`` at the
shorter periods, and ``func``, ``shift`` and ``capture`` are signed off on the
same layout. Hold does not depend on the period. The power goals hold at
133 MHz, and power at 150 MHz is reported for integration. A path that needs
an extra cycle at a port or at a register that the testbench reads is a
change of function and is not part of the grade.

Area for the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's outline is frozen at 469 rows, and its utilization at the
floorplan must stay within 52.0 +/- 0.5% of the core's 1,542,779 um2, so cells
and macros may grow to about 810,000 um2 there, 7,700 um2 above release
1.3.1's 802,673 um2. Synthesis at 6.667 ns took 1,760 um2 of it on the routed
trial, which leaves 5,556 um2 for the RTL changes of the grade. Cells that
they add are paid by area recovered in the same layout: hold buffers (4.42%
of the partition's cell area on the trial) and downsizing off the critical
paths. The utilization is stated with every layout, with and without the
spare clusters (0.79% of the partition's core). The top has no window; its
cells and the partitions, counted as macros, fill 78.5% of its core. The trial's figures are in ``runs/speed_grade_trial.rst``.

Verification
------------

The specification and a reference model come before the RTL. The reference
model is part of the testbench. It models a far link end and the fabric, and
predicts the fabric beats, link frames and register values from this
specification.

The protocol is model-checked in Murphi, as described in
:doc:`protocol_model`. The message model covers two link ends with lossy and
corrupting lanes, the running credit count, the init handshake and restarts of
either end. The ledger and replay pipeline models follow ``link_ledger`` and
``link_replay`` cycle by cycle. Each design choice that a counterexample
decided has a variant of its model that shows it, and ``make model`` requires
every variant to fail and every main run to pass.

The self-checking top-level testbench is written from this specification and
:doc:`interface`, independently of the RTL. Its runs cover normal traffic to
every destination of every port, the sustained workload, lane errors and
replays, lane skew and PHY latency at their limits, link restarts, each reset
alone and together in mid-traffic and at its minimum length, an access in the
first cycle after each reset, and the cases of :doc:`interface` (Requests that
meet). The run names and what each covers are kept with the testbench. Among
the figures that it prints are these two:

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
under its number, with the fresh fields and the CRC masked. The replay
pipeline model checks it at each clean state. The same paper (Section 6)
limits its proof method to control that is not pipelined. The replay path is
pipelined, so the project takes only the choice of clean states from it and
makes no symbolic proof.

The sign-off runs the testbench on the RTL and on the netlists from random
start states, with coverage and mutants. The project's own checks
(``scripts/checks.mk``) add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across both levels with extracted parasitics, the clock report and the
hold buffers' share of cell area, each with a case on which it must fail.

Status
------

RTL freeze is declared at commit 5db4956. The testbench passes every run on
that RTL, coverage reaches 99.8% of lines and 98.5% of branches at the top
(99.7% and 98.0% in the partition), and the mutant bars are met at both
levels. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The top's RTL changed at commit 3cbd796 for the findings N1 to N5
(:doc:`design_review`, Review of the north-edge plan): the port stages, and
``read_hold`` loaded only in the ``clk_core`` cycle before the ``clk_axi`` edge
that takes it. Both levels' RTL changed for release 1.2, at commits aec18e5
(partition) and 3dc255c (top), for finding F1: the clock gates of the section
Clock gating, after the review G1 to G3. No port and no cycle at a port
changed.

The top's RTL changed for release 1.3 at commit 6b35033, which adds the
``REVISION`` register, and the RTL of both levels for release 1.3.1 at commit
2a767bd, which adds the replay in progress bit of status counter 7,
``POOL_USED``'s ``FULL`` bit and metal revision 1, as a field request would
bring them. Release 1.3.1 is made in metal alone on release 1.3's base
layers (Spare cells and metal revision). Release 1.3 is signed off at commit
0d1cacb (run ``rel-11``) and release 1.3.1 at commit 8b3dfe4 (run
``rel-13``), whose ``make signoff`` rebuilt release 1.3's base layers, held
them to their recorded checksums and applied the metal patches; the figures
are in the README and ``runs/release.rst``. The section below gives release
1.2's sign-off, which these releases keep as their reference.

Release 1.4 is the 150 MHz grade on new base layers, with the register map as
at release 1.3.1. Its RTL changes are ``REVISION``'s base revision 0x14 and
metal revision 0, at commit 5bf136d, the ledger's lookups in flight at a
restart, which now finish (case S1), at commit 11eb5ad, and the dispatch's
request queues (Flow control), at commit 08d2070. Release 1.4 is signed off
at commit 227ddba (run ``rel-15``), with the request queues, and its figures
are in the README and ``runs/release.rst``. Its first sign-off, at commit
34e004b (run ``rel-14``), came before the request queues.

The frozen outline is a partition of 880.00 by 1,787.94 um (469 rows; 52.0%
utilization at the floorplan, 55.3% routed, cells, taps and macros over the
core), and a die of 3,689.28 by 2,459.52 um with the four partitions in a row
40 um apart (39.68 um as drawn) and a north strip of 660.24 um.

The design is signed off at release 1.2. One ``make signoff`` from an empty
build folder at commit bd4c4dc (run ``rel-5``, 45 minutes) rebuilt both levels
from the RTL to GDS, the top's two post-route repairs included, and ended
SIGNOFF PASS on the partition (``so-13``, 29 checks) and on the top
(``lt-so-12``, 30 checks) with the locked limits, their die-area goals and the
project's power goals, and the project's own checks passed on the same build
(``oc-11``), flat timing with its share verdict and 0.5 ns margin among them.
Nothing is pending. Release 1.1 (commit 049fd0e, run ``rel-3``) and release
1.0 (commit 8acd430, run ``rel-1``) stay buildable from their commits
(``runs/release.rst``). The kit's extra DRC rules are left out of the top's
sign-off, as its configuration states; their run apart is recorded in
``runs/release.rst``. Neither level has metal fill or a density check.

==================================== ================== =====================
figure                               partition (so-13)  top (lt-so-12)
==================================== ================== =====================
setup slack, worst, slow             +0.480 ns          +0.367 ns
hold slack, worst, fast              +0.054 ns          +0.101 ns
clock latency, slow                  1.578 ns           4.989 ns
static drop, VDD                     0.023%             0.35%
cell area                            611,090 um2        775,141 um2
power, workload                      19.18 mW           103.68 mW
power, workload, release 1.1         29.60 mW           160.34 mW
==================================== ================== =====================

The top's clock latency of sign-off takes the ``clk_axi`` registers, which
follow the divider, with the core. Over the core domain the flat clock report
gives an insertion of 4.352 ns and a skew of 0.529 ns at the slow corner, and
the ``clk_axi`` registers up to 5.038 ns (``oc-11``).

The layouts and the clock budgets as built are described in :doc:`floorplan`.

All twelve testbench runs pass on the RTL at commit bd4c4dc, at both levels,
with ``frame_interval_cycles`` 8, ``nack_replay_cycles`` 8,
``random_order_frame_interval_cycles`` 10.84 and ``lane_to_fabric_cycles`` 14.
They also pass on the synthesized and the final netlists of both levels in
sign-off's gate-level runs, and the coverage and mutant checks pass at both
levels (``so-13``, ``lt-so-12``). :doc:`design_review` gives the check behind each finding and
its result.
