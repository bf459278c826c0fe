Port partition
==============

The port partition ``link_port`` terminates one four-lane link. Its receive
path runs from the lane pins on the south edge to the receive bus on the north
edge, and its transmit path runs the other way. This page fixes the units'
jobs and the signals between them. Field layouts and constants are in the
package ``link_pkg``.

Link protocol
-------------

Sequence numbers are 12 bits and the window holds 32 unacknowledged frames.
Only load, store and response frames are numbered. The ack field of every
header is the next sequence number the sender expects, modulo 64, so it
acknowledges every frame below it. The nack bit says that frame ``ack`` was
lost and asks for a go-back-N replay from it. An ack field is taken only when
it lies within the receiver's window, that is between the oldest
unacknowledged sequence number and the next one to be sent, both modulo 64.

The receiver accepts a numbered frame only in order. A frame with the
expected number is delivered to the receive buffer, or dropped, counted and
nacked when its buffer is full. A duplicate (below the expected number) is
discarded and makes the receiver send its current ack soon. A frame above the
expected number is discarded and makes the receiver send a nack. In both cases
a control frame carries the answer when no data frame waits.

The credit field is a running count, modulo 8, of request-buffer slots that
have drained to the top. A slot counts as drained in the cycle its beat leaves
on ``rx_valid``. The field is read from every frame with a good CRC received
while up, whether the frame is then delivered, dropped or discarded. The
sender adds the difference to its link request credits, which start at the
request buffer's depth (7) after each link start. A header carries the ack,
nack and credit values held in the cycle before its word enters the framer's
output register.

While the link is up and no data frame waits, the transmitter sends a control
frame whenever the ack, nack or credit value it would send differs from the
last one sent, and at least every 64 cycles. The repeat covers a lost control
frame and keeps the lane lock alive on an idle link.

A replay starts after a nack that lies in the window, or when the oldest
unacknowledged frame has waited ``cfg_replay_timeout`` cycles. It resends
every frame from that number to the newest one, with fresh ack, nack and
credit fields and a fresh CRC. A nack that arrives while a replay is running
is ignored, since the replay already resends from the oldest unacknowledged
frame. The replay buffer holds words 1 to 5 of each frame at word addresses 1
to 5 of its slot. The preamble and word 6 are made afresh.

Acks, nacks and credits are read only while up. Init frames carry 0 in the
sequence, ack, nack and credit fields and in every tag bit but the ack flag.

The cycle counts of the receive and transmit pipelines, from the lane input to
the receive bus and from a replay start to the lane output, are fixed in
:doc:`specification` (Sizes and margins), and the request buffer's depth is
derived there.

Link start and recovery
-----------------------

The link control has three states.

========== =================================================================
state      action
========== =================================================================
quiesce    entered after the core reset, on losing lane lock, on an init
           frame received while up with its ack flag clear, and after
           ``cfg_down_limit`` consecutive replays without any ack progress.
           A slot in progress is finished, and then only idle words are sent.
           Frames from the link are discarded, init frames included. Loads
           from the top are answered with error responses, and stores and
           responses from the top are dropped and counted. The ledger's
           outstanding loads are answered with error responses. Quiesce lasts
           at least 64 cycles, and until the receive buffers have drained to
           the top, every load delivered to the fabric has been answered on
           the transmit bus (those responses are discarded and counted), and,
           after a core reset, the ledger clear is complete.
init       sends init frames with at least 16 idle words between them and at
           most 64 cycles between their starts. The init frame's ``tag[0]``
           (the init ack flag) is 1 once an init has been received since
           quiesce ended. Loads from the top are still answered with error
           responses, and stores and responses from the top are dropped.
           Numbered and control frames from the link are discarded while the
           ack flag is clear.
up         entered on receiving an init with the ack flag set after this end
           has sent at least one init, or on receiving a good control or
           numbered frame while in init with the ack flag set. A frame that
           makes the port go up is then taken as in the up state. Sequence
           numbers, window, link credits and the running credit count were
           reset on leaving quiesce.
========== =================================================================

An init received in the init state with its ack flag clear sets this end's
ack flag for the following init frames. An init received while up with the
ack flag set is ignored.

The second way into up closes a handshake that could otherwise stall. A far
end can receive an init with the flag set before it has sent one with the
flag set, go up, and never send an init again. Only a far end that is up sends
control or numbered frames, and none of its frames can be older than its init
that set this end's flag, because the lanes keep order.

The 64 cycles of quiesce let the frames sent before it reach the far end, and
the far end's frames sent before it saw them come back. With the PHY latency
and lane skew at their limits, each way takes at most 23 cycles from a slot's
start to its frame being taken, or 31 at a ``DESKEW_DEPTH`` of 16.

Lane lock is dropped after four consecutive CRC failures and after 256 cycles
without a slot start. While the link is not up, the port keeps returning
transmit credits to the top, so that a dead link never blocks the other ports.
The link down bit of the status (counter 7, bit 2) is set when the port leaves
up for any reason and cleared when it is up again. It is 0 after a core reset
until the link has been up once.

Receive path
------------

=============== ==============================================================
unit            job
=============== ==============================================================
link_lane_rx    lane input registers
link_deskew     per-lane marker search and FIFO of ``DESKEW_DEPTH`` words,
                aligned word, lane lock
link_rx_framer  slot delimiting, preamble and SFD check, CRC-32 over words 1
                to 5, compare with word 6
link_rx_check   header decode, sequence check, ack, nack and credit
                extraction, CRC failure count, init detection
link_rx_buffer  request buffer (7 frames) and response buffer (2 frames),
                drained to the top under grant
=============== ==============================================================

Signals from the receive path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ====================================================
signal                           meaning
================================ ====================================================
rx_lock                          lane lock held (level)
rx_good                          pulse: a frame with a good CRC, any kind
rx_good_ack[5:0], _nack,         its ack, nack, credit and opcode fields, valid with
_credit[2:0], _opcode[3:0]       ``rx_good``
rx_init                          pulse: a good init frame; ``rx_init_ack`` its flag
rx_expected_seq[11:0]            next sequence number expected (level)
rx_send_nack                     a frame was lost; send nack until the expected
                                 frame arrives (level)
rx_ack_request                   pulse: a duplicate or out-of-sequence frame asks for
                                 the current ack to be sent soon
rx_drained_count[2:0]            running count of request slots drained, for the
                                 outgoing credit field (level)
rx_buffers_empty                 both receive buffers empty and no beat in flight
rx_load_delivered                pulse: a load left on the receive bus
rsp_lookup_valid, _tag[6:0]      a load or error response arrived; look up its
                                 link tag in the ledger
================================ ====================================================

Signals into the receive path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ====================================================
signal                           meaning
================================ ====================================================
link_up                          numbered frames are accepted only while high
link_start                       pulse on leaving quiesce: expected sequence 0,
                                 nack cleared, running credit count 0
lookup_done, _ok, _node[7:0],    the ledger's answer to ``rsp_lookup_valid``, exactly
_tag[6:0]                        ``LEDGER_LATENCY`` cycles later; a response whose
                                 lookup is not ok is discarded and counted
local_rsp_valid, _node, _tag,    an error response made inside the port (ledger flush
_opcode                          or a load refused while the link is not up)
local_rsp_ready                  the response buffer can take it this cycle
================================ ====================================================

Transmit path
-------------

=============== ==============================================================
unit            job
=============== ==============================================================
link_tx_queue   two frames for each class from the transmit bus, credit return
link_ledger     tag allocation, destination credits and response lookup on the
                single-port SRAM, read-modify-write pipeline with forwarding,
                clears words 0 to 135 after every core reset, flush on restart
link_tx_framer  frame choice, sequence numbering, replay buffer write, fresh
                ack, nack and credit, CRC-32, serialization
link_replay     window pointers, ack processing, timeout, replay buffer read
link_control    link state (quiesce, init, up) and the loads delivered to the
                fabric but not yet answered
link_lane_tx    lane output registers
link_status     status counters
=============== ==============================================================

The ledger's words 0 to 127 hold one outstanding load each, by link tag:
bit 31 valid, bits ``[22:15]`` node, ``[14:8]`` fabric tag, ``[2:0]``
destination. Words 128 to 135 hold the loads outstanding to destinations 0
to 7. A load leaves only when its destination count is below
``cfg_dest_limit`` and a free link tag exists.

Frame choice in the transmitter, highest first: a replay in progress, an init
frame (not up), a response, a request with a link credit and, for a load, a
ledger tag, then a control frame. A choice is made only at a slot boundary,
so a frame in progress is never cut.

The ledger has one access per cycle. A load leaving needs at most three (the
count read and write for its destination, and its entry write), and a
response needs at most four (the lookup, the entry write that retires it, and
the count read and write). One of each per frame period leaves one access
spare. Which free link tag a load takes is not specified.
