Protocol models
===============

The link protocol and the ledger pipeline are model-checked in Murphi before
their RTL is written. Two models are kept in ``model/`` and run by
``make model`` (outside CI) with the Rumur model checker. Each model is
compiled to C, built with ``-O2 -mcx16`` and run with two threads. A model
that runs past five minutes fails, and so does any variant that does not
report the error it was written to provoke.

This is a first version. The message model runs but its full state space has
not yet been explored within the limit, and the pipeline model is not yet
written. The decisions and findings below are those made so far.

Link message model
------------------

``model/link_message.m`` holds two link ends, A and B, joined by one lane in
each direction. A lane is a FIFO that may lose any frame. A corrupted frame is
dropped by the CRC check, so at the message level it is the same as a lost
frame. Each end has the link state of the port partition (quiesce, init, up),
the transmit window with go-back-N replay, the link request credits, the
receive sequence check, a request buffer drained by a fabric that may stall,
the fabric's loads not yet answered, and the ledger of outstanding loads by
link tag. A load, store or response is one numbered frame.

Every header carries the ack, nack and credit fields computed when it leaves,
replays included. Control frames may be sent at any time while up, which
covers both the control frame sent on a change and the periodic one. Init
frames are sent at any time in the init state. A replay may start at any time
while frames are unacknowledged, which covers every value of the replay
timeout.

A frame that the receiving state has no rule for is an error. A response for
a link tag with no outstanding load, and a request that finds the request
buffer full, are errors too, because the credits and the link start must make
them impossible.

Sizes
~~~~~

========================== ====== ==============================================
parameter                  model  design
========================== ====== ==============================================
window (frames)            2      32
ack modulus                4      64
sequence modulus           4      4096
request buffer (frames)    2      7
running credit modulus     3      8
link tags                  2      128
frames in flight per lane  1      several (PHY and deskew)
restarts per run           2      unbounded
========================== ====== ==============================================

The ack modulus is twice the window, as in the design. The credit modulus is
one more than the buffer depth, which is the same margin as 7 slots counted
modulo 8. Only A issues loads and stores, and B answers them, so that numbered
frames and piggybacked fields still flow both ways.

Checks
~~~~~~

=============================== ==================================================
check                           property
=============================== ==================================================
window ownership                while both ends are up and paired, the receiver's
                                expected number lies between the sender's oldest
                                unacknowledged number and its next number
window contents                 every unacknowledged entry holds the frame first
                                sent under its number
data and order                  a delivered frame has the expected number, carries
                                the data first sent under it and belongs to the
                                link epoch that the receiver paired with
credit conservation             credits held, requests not yet delivered, occupied
                                buffer slots and drained slots not yet returned add
                                up to the buffer depth
credits within free slots       credits never exceed the free request slots
stale response                  a response completes only a load of the current
                                epoch, and only one that is outstanding
link up and idle (liveness)     from every reachable state a state can be reached
                                in which both ends are up and paired, every window
                                and buffer is empty and every credit is home
=============================== ==================================================

Rumur checks the liveness property as reachability from every state, without
fairness. Restarts (core reset, lane lock loss) draw on a budget, so the states
reached after the last restart must reach the idle state without another
restart. This is how the model shows that one-way traffic into a stalled
receiver resumes, and that the link comes up after every restart.

The link epoch, the data of a frame and the epoch of the load that a response
answers are ghost fields of the model. The hardware carries none of them.

Findings so far
---------------

Stale init after a restart (half-open link)
  End A sends an init with the ack flag set and then loses lane lock. The init
  reaches B after A has restarted, and B goes up paired with A's previous
  incarnation. A's new incarnation has meanwhile received an init that B sent
  before it went up, so its ack flag is set as well, and the two ends run with
  windows and credits that belong to different link epochs. The first model
  run found it as a delivered frame of another epoch. The fix adopted in the
  model is a minimum quiesce time: an end stays in quiesce until every frame it
  sent before quiesce has arrived or been lost, and until every frame that the
  far end sent before receiving those has arrived or been lost. In the design
  that is at least one lane round trip, and the specification must state it as
  a number of cycles.

Decisions the documents left open
---------------------------------

The model fixes the following, which the specification should state.

1. The ack, nack and credit fields are taken only while the link is up, and
   only from control and numbered frames. Init frames carry none.
2. An end in the init state whose ack flag is set goes up on the first good
   control or numbered frame, because such a frame shows that the far end is
   already up. Without this rule an end whose first init was lost waits for
   an init with the flag set that the far end, being up, never sends.
3. Every frame received in quiesce is ignored, inits included, so that the ack
   flag only reflects inits received after quiesce ended.
4. Quiesce lasts at least one lane round trip (finding above).
5. A nack starts a replay only when no replay is running. An ack that releases
   frames during a replay moves the replay pointer past them.
6. The fabric behind a port is reset with the core, or at least drops the
   requests it received before the reset, so that no response from before a
   core reset reaches the link after it.

Bench cases
-----------

Each counterexample becomes a testbench case.

============================== ================================================
case                           stimulus and expected outcome
============================== ================================================
``stale_init_half_open``       one end sends an init with its ack flag set and
                               loses lane lock before the far end receives it;
                               both ends must come up in the same epoch, every
                               load must complete once, and no frame of the old
                               epoch may reach the fabric
============================== ================================================

Left out
--------

The model does not represent lane skew, deskew, lock acquisition or the CRC
itself, the replay timeout value, the response buffer (responses are taken by
the ledger as they arrive), the transmit queues, destination credits and the
shared pool, or requests sent by B.
