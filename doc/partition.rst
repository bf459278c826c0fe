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
a control frame carries the answer when no data frame waits. Counted modulo
4,096, a number 1 to 2,047 above the expected one is out of sequence, and a
number 1 to 2,048 below it is a duplicate.

The ack, nack and credit fields are read only from control and numbered
frames with a good CRC, and only while ``link_accept`` is high, that is while
up, or in init with the ack flag set (the frame that brings the port up).
They are read whether the frame is then delivered, dropped or discarded.

The credit field is a running count, modulo 8, of request-buffer slots that
have drained to the top. A slot counts as drained in the cycle its beat leaves
on ``rx_valid``. The sender adds the difference to its link request credits,
which start at the request buffer's depth (7) after each link start. A header
carries the ack, nack and credit values held in the cycle in which the framer
forms it, which is the cycle before the header is on the lane output. The lane
output register is the framer's only output register.

While the link is up and no data frame waits, the transmitter sends a control
frame whenever the ack, nack or credit value it would send differs from the
last one sent, and at least every 64 cycles. The repeat covers a lost control
frame and keeps the lane lock alive on an idle link.

A replay starts after a nack that lies in the window, or on the replay
timeout. It resends every frame from the oldest unacknowledged one to the
newest one, with fresh ack, nack and credit fields and a fresh CRC. The replay
buffer holds words 1 to 5 of each frame at word addresses 1 to 5 of its slot.
The preamble and word 6 are made afresh. A replay starts only at a slot
boundary, so a slot in progress is finished first. The window follows these
rules while a replay runs:

* A nack starts a replay only when no replay is running. The far end repeats
  its nack in every header until the lost frame arrives, and a replay started
  again on each repeat would never finish.
* An ack that releases frames during a replay moves the send pointer past
  them, so a released frame is not sent again.
* A new frame chosen in the cycle in which a nack rewinds the window is sent
  all the same, and the replay then covers it. Its replay buffer writes end
  before the replay starts, because the replay waits for the slot boundary.

The replay timer counts the cycles in which frames are unacknowledged, no
replay runs and no ack makes progress. It restarts from 0 on ack progress, on
each replay trigger, while a replay runs and while the window is empty. The
timeout triggers a replay in the cycle after the timer reaches
``cfg_replay_timeout``, and a nack triggers one in the cycle in which its
frame passes the CRC compare. A frame sent into an empty window is counted
from the cycle in which its preamble is on the lane output, so without an ack
the timeout replay's preamble follows that preamble by
``cfg_replay_timeout`` + 4 cycles, or later where a slot is then in progress.

The trigger that follows ``cfg_down_limit`` consecutive replays without ack
progress starts no replay and takes the link down instead. A trigger in a
cycle in which an ack makes progress starts a replay, and that replay counts
as the first without progress, also where the ack leaves it nothing to send.
With ``cfg_down_limit`` at 0 every trigger without ack progress takes the
link down.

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
quiesce    entered after the core reset, and from up on losing lane lock, on
           an init frame with its ack flag clear, and on the replay trigger
           that follows ``cfg_down_limit`` replays without ack progress.
           After that trigger the port leaves up at the second edge after
           the trigger's cycle, so a frame that the transmitter chooses in
           the trigger's cycle or the next is still sent.
           A slot in progress is finished, and then only idle words are sent.
           Every frame from the link is ignored, init frames included, so the
           init ack flag reflects only inits received after quiesce ended.
           Loads from the top are answered with error responses, and stores
           and responses from the top are dropped and counted. The ledger's
           outstanding loads are answered with error responses. Quiesce lasts
           at least 64 cycles, and until the receive buffers have drained to
           the top, every load delivered to the fabric has been answered on
           the transmit bus (those responses are discarded and counted), and
           the ledger's clear or flush is complete. Losing lane lock in
           quiesce starts the 64 cycles again.
init       sends init frames with at least 16 idle words between word 7 of
           one and the preamble of the next, so that their starts are at
           least 24 cycles apart, and at most 64 cycles apart. The
           transmitter starts them 25 cycles apart. The init frame's
           ``tag[0]`` (the init ack flag) is 1 once an init has been received
           since quiesce ended. Loads from the top are still answered with
           error responses, and stores and responses from the top are
           dropped. Numbered and control frames from the link are discarded
           while the ack flag is clear. Losing lane lock in init changes
           nothing.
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
and lane skew at their limits, each way takes at most 22 cycles from the
choice of a slot to its frame being taken, or 30 at a ``DESKEW_DEPTH`` of 16.

Lane lock loss restarts the link only from up. An end in init that went back
to quiesce on losing lock would never meet its far end: quiesce with the
ledger flush lasts about 400 cycles, longer than the far end's 256-cycle lock
timeout, so each end's quiesce would make the other lose lock during its init,
and the two would alternate between quiesce and init for ever.

Lane lock is dropped after four consecutive CRC failures and after 256 cycles
without a slot start. While the link is not up, the port keeps returning
transmit credits to the top, so that a link that is down holds up no other
port.
The link down bit of the status (counter 7, bit 2) is set when the port leaves
up for any reason and cleared when it is up again. It is 0 after a core reset
until the link has been up once.

Receive path
------------

=============== ==============================================================
unit            job
=============== ==============================================================
link_lane_rx    lane input registers
link_deskew     per-lane marker search, a register file of ``DESKEW_DEPTH``-1
                rows written one row a cycle and read at each lane's row,
                aligned word, lane lock
link_rx_framer  slot delimiting, preamble and SFD check, CRC-32 over words 1
                to 5, compare with word 6
link_rx_check   header decode, sequence check, ack, nack and credit
                extraction, CRC failure count, init detection, response
                lookup in the ledger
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
_credit[2:0], _opcode[3:0]       ``rx_good``; the ack, nack and credit fields are
                                 used only for control and numbered frames while
                                 ``link_accept`` is high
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
link_accept                      numbered frames are accepted only while high (up,
                                 or init with the ack flag set)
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
to 7. A bitmap of the allocated tags beside the SRAM gives the free tag and
makes a lookup ok only while its tag is still allocated, so a second response
for one tag is refused even while the first one's retire write waits for the
SRAM. A load leaves only when its destination count is below
``cfg_dest_limit`` and a free link tag exists. The answer to a lookup comes
exactly ``LEDGER_LATENCY`` (3) cycles after it is asked.

After a core reset the ledger writes words 0 to 135, one per cycle, before
the port returns its first transmit credit. On a restart from up it waits for
its pipeline to empty, so that a lookup already asked still hits and retires
its entry. It then reads words 0 to 127 in turn, answers each valid entry
with an error response to the fabric through the response buffer and clears
it, and then clears words 128 to 135. Loads refused from the transmit queue
are answered through the same buffer. In a cycle in which both kinds of error
response wait, the flush's goes first. Otherwise the two kinds interleave,
and their order is free.

Frame choice in the transmitter, highest first: a replay in progress, an init
frame (in init, once the idle gap has passed), a response, a request with a link credit and, for a load, a
ledger tag, then a control frame. A choice is made only at a slot boundary,
so a frame in progress is never cut.

The ledger has one access per cycle. A load leaving needs at most three (the
count read and write for its destination, and its entry write), and a
response needs at most four (the lookup, the entry write that retires it, and
the count read and write). One of each per frame period leaves one access
spare. Which free link tag a load takes is not specified.

Response lookups must come at least 6 cycles apart, or a lookup can hit while
the previous retire still waits for the SRAM port. The receive path asks at
most once per slot, 8 cycles apart. The ledger pipeline model shows the
failure at 5 cycles (:doc:`protocol_model`).

Clock gates
-----------

Registers that hold in most cycles are clocked through ``link_clock_gate``,
the wrapper of the kit's sg13g2_slgcp_1. The partition has 44 gates. The 16
of release 1.1 serve the seven request and two response buffer entries, the
beat register in ``link_rx_buffer``, the head and tail of each transmit queue
class, and the transmit framer's header and payload registers, and take
``scan_en`` as their test enable. The 28 of release 1.2 serve the deskew's
rows, the receive framer's five words and its CRC, the receive check's
sequence state, the response entries' node and tag, the ledger's bitmap,
free tag search, allocation, lookup and count stages, the transmit framer's
CRC and the seven status counters. They take ``test_enable``
(``scan_en | test_mode``, made once in ``link_port``).

Two units changed their structure for the gates. The deskew writes one row
of its register file per cycle instead of shifting every lane's delay line,
and the receive framer writes each word of a slot straight to its place in
``frame_words`` instead of shifting the words along, so that
``frame_payload`` changes once per word and slot at the receive buffer's
data inputs. The five ledger gates are instances of ``link_port``, fed by
enables that the ledger gives as outputs, so that ``link_ledger`` still
elaborates alone for its forwarding proof.

Each gate's enable, the registers it serves and their flop counts, the
registers left ungated and the rules that the gates keep are given in
:doc:`specification` (Clock gating).
