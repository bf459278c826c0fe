Protocol models
===============

The link protocol and the two pipelines that read and later write its state
are model-checked in Murphi. The models are kept in ``model/`` and are run by
``make model`` with the Rumur model checker (Debian package ``rumur``), outside
CI. Each run turns a model into a C verifier, builds it with ``-O2 -mcx16``
and runs it with two threads. A run fails when the verifier finds an error, when
a cover is never reached, when it runs past five minutes, and when a tool, a
file or the state count in its log is missing. Idle fields are undefined in
every model, so that a state that differs only in a field nobody reads is not
counted twice.

Each design choice that a counterexample decided is kept as a constant of its
model (``BUG_*``). ``make model`` also builds the variant with that constant
set and requires it to fail with the error that the choice prevents, so that
every check is seen to fail once.

=============================== ======================= ====================================
model                           file                    follows
=============================== ======================= ====================================
link message model              ``link_message.m``      :doc:`partition` (Link protocol, Link
                                                        start and recovery), ``link_control``
ledger pipeline model           ``ledger_pipeline.m``   ``link_ledger``, cycle by cycle
replay pipeline model           ``replay_pipeline.m``   ``link_replay`` and the frame timing
                                                        of ``link_tx_framer``, cycle by cycle
=============================== ======================= ====================================

Link message model
------------------

The model holds two link ends, A and B, and one lane in each direction. A lane
is a FIFO that may lose any frame. A corrupted frame is dropped by the CRC
check, so at the message level it is a lost frame. Each end has the link
states quiesce, init and up, the transmit window with go-back-N replay, the
link request credits, the receive sequence check with its nack, a request
buffer drained by a fabric that may stall, the loads delivered to the fabric
and not yet answered, and the ledger of outstanding loads by link tag. A load,
store or response is one numbered frame. A issues loads and stores and B
answers them, so numbered frames and piggybacked fields flow both ways. In
the both-way run B also sends loads, so that both ends hold link credits and
ledgers at once.

Every header leaves with the ack, nack and credit values of that moment,
replays included. A control frame may be sent whenever it would change what
the far end holds or the far end is not up, which covers both the frame sent
on a change and the periodic one. Init frames may be sent at any time in init.
A replay may start at any time while frames are unacknowledged, which covers
every value of the replay timeout.

Quiesce is modelled by its effect rather than by its 64 cycles. An end stays in
quiesce until every frame that it sent before entering has arrived or been
lost, and every frame that the far end sent before receiving those has
arrived or been lost. This is what the settle time of the specification must
cover. Lane lock loss restarts only an end that is up, and in quiesce it
restarts the settle time, as in ``link_control``. A core reset restarts an end
from any state and empties its request buffer.

A frame that its receiving state has no rule for is an error. So is a response
for a link tag with no outstanding load, a request that finds the request
buffer full, and a credit field that would raise the credits above the buffer
depth, because the credits and the link start must make all three impossible.

Restarts (core reset, lane lock loss) draw on a budget. The liveness property
must hold from every reachable state, including those reached after the last
restart, so an end that is stuck after a restart is found without another
restart to rescue it. Rumur checks liveness as reachability from every state,
without fairness: the path that reaches the idle state may choose to lose no
frame and not to stall the fabric.

The epoch of each end, the data of a frame and the epoch of the load that a
response answers are ghost fields of the model. The hardware carries none of
them.

Sizes
~~~~~

========================== ========= ======== ======== ========= ========
parameter                  main run  two-tag  window-3 both-way  design
========================== ========= ======== ======== ========= ========
window (frames)            2         2        3        2         32
ack modulus                4         4        6        4         64
sequence modulus           4         4        6        4         4096
request buffer (frames)    2         2        3        1         7
running credit modulus     3         3        4        2         8
link tags                  1         2        1        1 each    128
requests from B            none      none     none     loads     both
frames in flight per lane  1         1        1        1         several
restarts per run           2         0        0        0         unbounded
========================== ========= ======== ======== ========= ========

The ack modulus is twice the window, as in the design. The credit modulus is
one more than the buffer depth, the same margin as 7 slots counted modulo 8.
The receiver tells a duplicate from a frame above the expected number by the
sign of the difference, which is exact while at most a window of frames is in
flight. The main run has one link tag, so that two restarts fit within the
time limit. The two-tag run lets the fabric answer loads out of order, without
restarts. The window-3 run needs a buffer of 3 to fill its window: the credit
for a drained slot returns in the same header as the ack of the frame that
filled it, so requests alone never hold more frames in the window than the
buffer has slots. In the design, the window of 32 fills only with responses
among the requests. The both-way run passed once with one restart as well
(5,026,809 states, 190 s), which is too close to the time limit to keep in
``make model``.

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
credits within free slots       the credits never exceed the free request slots,
                                and no credit field raises them above the depth
stale response                  a response completes only an outstanding load of
                                the current epoch
link up and idle (liveness)     from every reachable state, a state can be reached
                                in which both ends are up and paired, every window,
                                buffer and fabric is empty and every credit is home
=============================== ==================================================

Covers confirm that the main run reaches a restart with the request buffer
full, a load outstanding in the fabric across a restart, every link tag
outstanding, and a replay of a full window.

Ledger pipeline model
---------------------

The model follows ``link_ledger`` register by register: the single-port SRAM
with its registered read data (a read issued in one cycle is used two cycles
later), the tag words and the destination count words, the free tag search in
two registered stages, the pending allocate and retire work, the count
read-modify-write pipeline with its two forwards, the lookup pipeline with the
tag bitmap test, and the clear, drain and sweep states. The port goes, every
cycle, to a lookup first, then the waiting count write, a count read, the retire
write, the allocate write, and otherwise the clear or sweep. The only stall is
that priority. The forwards are the two that the ledger has. A count read takes
the value of the count write still waiting for the port, or else that of the
count write issued in the cycle after the read, before the SRAM's value.

The environment is the framer and the receive path. A load is chosen at a slot
start, at most once per 8 cycles, when ``alloc_ready`` and the destination is
open, and it allocates in the next cycle. A response lookup comes at most once
per 8 cycles, for any tag. A lookup for an outstanding load comes only after its
allocate write, since the round trip is far longer. A flush comes with a link
restart, after which no load is chosen and no lookup comes until the sweep has
finished. A lookup may be in flight when the flush comes, and it must hit its
entry in the drain state. The SRAM holds any value after power-up.

The model has 2 link tags, 2 destinations and a destination limit of 2. Its
checks are taken at clean states, as in "Formally Verifying Data and Control
with Weak Reachability Invariants" (Section 1 and Section 2): the ledger
running, its pipelines empty and no load chosen. There the destination counts
equal the loads outstanding to each destination, ``dest_open`` agrees with them,
and each tag word's valid bit and destination agree with the loads outstanding
and with the tag bitmap. In every state, each load is answered exactly once (by
its response or by the flush), a response of an outstanding load hits its
entry, a lookup that does not belong to an outstanding load never hits, no tag
is allocated twice, no count over- or underflows, and the assertions of
``link_ledger`` hold. A liveness property requires that a clean state can always
be reached again.

Replay pipeline model
---------------------

The model follows ``link_replay`` and the slot timing of ``link_tx_framer``
cycle by cycle: the oldest, send and next pointers, the ack taken only within
the window, the nack and timeout triggers (a nack only when no replay runs),
the frame choice at a slot boundary (replay first), the replay buffer written
with words 1 to 5 of each new frame as they leave, and the read path. The
header word is read in the replay-start cycle at the slot of the send pointer,
and that slot is sampled on the same edge for words 2 to 5, each read one word
ahead of the framer. A read of the two-port SRAM is used two cycles later, and
a read that meets a write to the same word in the same cycle is marked.

The window has 2 slots and pointers modulo 4 (32 and modulo 64 in the design).
Acks are taken in any cycle, for any number from the oldest up to the last new
frame whose word 6 has left, and the replay timer may expire in any cycle.
Each word of the buffer holds, as a ghost, the number and word index it was
written for. Every replayed word must be the word first written under the
number being replayed, never unwritten and never met by a write. At clean
states (a slot boundary, with no buffer write left), the buffer holds every
unacknowledged frame whole. Liveness requires that the window can always
drain.

Results
-------

Figures are from ``make model`` on the model files as committed with this
page, with Rumur 2025.02.02 and GCC 12.4, two threads, on the project's build
machine.

======================================= ======================================== ===================== ========= ========
run                                     settings                                 outcome               states    time (s)
======================================= ======================================== ===================== ========= ========
``link_message``                        main run                                 pass                  4,914,015 175.3
``link_message_two_tags``               2 tags, no restart                       pass                  3,084,632 113.7
``link_message_window_3``               window 3, buffer 3, no restart           pass                  2,068,544 72.4
``link_message_both_ways``              loads from B, buffer 1, no restart       pass                  848,578   25.4
``link_short_quiesce``                  no settle time                           epoch mixed           3,454     0.0
``link_up_only_on_init``                up only on an init                       liveness fails        4,914,015 161.6
``link_fields_while_not_up``            fields taken in init                     credits above depth   3,828     0.1
``link_replay_old_fields``              replays keep old fields                  credits above depth   36,874    0.5
``link_quiesce_skips_drain``            quiesce skips the drain                  credits not conserved 60,402    0.9
``link_quiesce_skips_fabric``           quiesce skips the fabric                 stale response        76,183    1.2
``link_fabric_keeps_loads``             fabric answers after core reset          stale response        32,746    0.5
``link_credit_on_delivery``             credit counted on delivery               credits not conserved 147       0.0
``link_control_only_on_change``         no periodic control frame                deadlock              8,242     0.1
``ledger_pipeline``                     responses 8 cycles apart                 pass                  3,739     0.1
``ledger_responses_6_apart``            responses 6 cycles apart                 pass                  4,054     0.1
``ledger_responses_5_apart``            responses 5 cycles apart                 retire overtaken      3,501     0.0
``ledger_no_forward``                   no forwarding                            counts not conserved  2,776     0.0
``ledger_forward_waiting_only``         no forward of the write just issued      counts not conserved  1,505     0.0
``ledger_6_apart_forward_written_only`` 6 apart, no forward of the waiting write counts not conserved  2,893     0.0
``ledger_lookup_run_only``              lookups refused in the drain state       response misses entry 885       0.0
``replay_pipeline``                     as designed                              pass                  888       0.2
``replay_sample_after_start``           slot sampled after the edge              unwritten word read   41        0.0
``replay_read_one_cycle_early``         data used a cycle early                  wrong word            34        0.0
``replay_stop_read_early``              read ends at word 4                      unwritten word read   62        0.0
======================================= ======================================== ===================== ========= ========

For a failing variant, the states are those explored up to the error, which
vary from run to run with two threads. The whole ``make model`` took about 10
minutes. The main run took 175 s here, with the machine shared, and between
154 s and 189 s in earlier runs over the same states, so its margin to the
five-minute limit is about a third.

An earlier form of the message model, with two frames in flight per lane, two
link tags, two restarts, a sequence modulus of 8 and a running credit count
modulo 8, explored more than 80 million states in 30 minutes without
finishing. It was cut down to the sizes above, which is why the main run has
one link tag and the two-tag, window-3 and both-way runs have no restart.

Findings
--------

The counterexamples below shaped the rules of :doc:`specification` (Cases
settled in the plan) and :doc:`partition` (Link start and recovery). Each names
the variant that shows it.

Half-open link after a stale init (``link_short_quiesce``)
  B sends an init with the flag clear, then another. A receives the first,
  sets its flag and replies with the flag set, and B goes up on that reply. A
  then loses lane lock, passes through a short quiesce and receives B's second
  init, which sets its flag again, so A goes up on B's next control frame. A's
  next load is delivered by B, which paired with A's previous epoch. The rule:
  quiesce lasts until the frames sent before it, and the far end's frames sent
  before it saw them, have all arrived. With the one-way latency given in
  :doc:`partition` (23 cycles from a slot's start to its frame being taken, 31
  at a ``DESKEW_DEPTH`` of 16), that takes 46 cycles (62) from the last slot
  start, which the 64 cycles of quiesce cover.

Init handshake that never completes (``link_up_only_on_init``)
  A receives B's init with the flag clear and answers with the flag set. B,
  having sent an init, goes up on it. A now waits for an init with the flag
  set, which B, being up, never sends. The rule: an end in init whose flag is
  set also goes up on a good control or numbered frame (specification case S7).

Credit taken from the old epoch (``link_fields_while_not_up``)
  A loses lane lock while B's request slot drains. B's next control frame,
  sent while B is still up, reaches A in init after A has reset its credits,
  and A adds the old credit count to the fresh ones. The rule: ack, nack and
  credit are taken only while up (or from the frame that brings an end up),
  and init frames carry none.

Replayed header with its old fields (``link_replay_old_fields``)
  B replays a response that first left with credit count 1, after a control
  frame has already carried count 2. A takes the difference modulo the count
  and gains credits it never had. The rule: ack, nack and credit are written
  afresh into every header, replays included (review finding R5).

Restart with a full request buffer (``link_quiesce_skips_drain``)
  A load sits in B's request buffer when both ends restart. If B leaves
  quiesce before the buffer drains, A starts with full credits for a buffer
  that is not empty. The rule: quiesce drains the receive buffers
  (specification case S4).

Stale response after a restart (``link_quiesce_skips_fabric``)
  A load reaches B's fabric, and both ends restart. If B leaves quiesce before
  its fabric answers, the answer goes out in the new epoch and reaches A's
  ledger, whose entry for the tag was flushed. The rule: quiesce waits until
  every load delivered to the fabric has been answered, and discards those
  answers (specification case S1).

Stale response after a core reset (``link_fabric_keeps_loads``)
  As above, but B's core is reset, which clears the count of delivered loads,
  so quiesce cannot wait for them. If the fabric still answers, the stale
  response reaches A. The rule: the fabric drops the responses to loads that
  were outstanding when the core reset asserted (:doc:`integration`).

Credit returned on delivery (``link_credit_on_delivery``)
  Counting a slot as drained when the frame enters the buffer, instead of when
  it leaves for the top, returns credits for occupied slots. The rule: the
  running count counts slots drained to the top.

Control frame sent only on change (``link_control_only_on_change``)
  B drains two stores and sends a control frame with the new count, which is
  lost. Nothing changes at B after that, so it sends no further frame, and A
  waits without credits for good. The rule: a control frame is also sent
  periodically while up (specification case S2).

Allocate and retire one cycle apart (``ledger_no_forward``)
  Without forwarding, a retire whose count read is issued before an
  allocate's count write to the same destination writes back a stale count
  (review finding M2). The forward that decides it is the one from the count
  write issued in the cycle after the read.

Response spacing at the ledger (``ledger_responses_5_apart``)
  The ledger needs response lookups at least 6 cycles apart. At 5, a lookup
  hits while the previous retire still waits for the port, and the assertion
  that no retire overtakes another fails. One frame per slot gives 8.

Lookup in flight at a restart (``ledger_lookup_run_only``)
  A lookup asked in the cycle of the flush reaches its data stage after the
  ledger has entered the drain state. Refused there, the response of an
  outstanding load misses its entry, and the flush answers the load with an
  error. The rule: a lookup hits in the drain state as in the run state, and
  the drain state waits for it (specification case S1).

Replay read path (``replay_sample_after_start``, ``replay_read_one_cycle_early``, ``replay_stop_read_early``)
  Sampling the replay slot after the replay-start edge (from the advanced send
  pointer), using the read data one cycle early, or ending the read before
  word 5 each replay a word that was not written for the number replayed. The
  design as it stands reads every word correctly.

The models also showed the following, which needs no change.

* A new frame chosen in the cycle in which a nack rewinds the window is sent,
  and the replay then covers it. Its buffer writes end before the replay can
  start, because a replay starts only at a slot boundary.
* The forward from the count write still waiting for the port is used only
  when responses come exactly 6 cycles apart. At one response per slot it is
  never used, though it is needed for the 6-cycle case
  (``ledger_6_apart_forward_written_only`` fails without it).
* Two parts of ``link_ledger`` never decide the outcome at responses 6 or more
  cycles apart, so their variants cannot fail and are not kept as runs: the
  tag bitmap test in a lookup hit (the retire write always lands before the
  next lookup reads the word), and the drain state before a sweep (the port
  priority already puts every pending access ahead of the sweep's). The model
  was run without each part, with responses 6 and 8 cycles apart, and passed.

Decisions for the specification
-------------------------------

The models fix the following, which the documents had left open. Those marked
as stated are already in :doc:`specification` or :doc:`partition`.

1. Ack, nack and credit fields are taken only while up, or from the frame that
   brings an end up, and only from control and numbered frames. Init frames
   carry none (stated).
2. An end in init whose flag is set goes up on a good control or numbered frame
   and takes that frame as if up (stated, case S7).
3. Every frame received in quiesce is ignored, inits included, so the init ack
   flag reflects only inits received after quiesce ended (implied by the
   partition's state table, which should say it).
4. Quiesce lasts at least as long as every frame sent before it takes to
   arrive, plus the far end's frames sent before it saw them (stated as 64
   cycles).
5. A nack starts a replay only when no replay is running, and an ack that
   releases frames during a replay moves the send pointer past them (stated in
   ``link_replay``; the specification should state it).
6. The fabric drops responses to loads that were outstanding when this block's
   core reset asserted (stated in :doc:`integration`).
7. Response lookups at the ledger come at least 6 cycles apart. The receive
   path gives at most one per slot; the specification should state the bound.

Bench cases
-----------

Each counterexample becomes a testbench case. The ledger and replay cases
need back-to-back traffic with the stated timing, since the slot spacing
hides them otherwise.

=================================== ==========================================================
case                                stimulus and expected outcome
=================================== ==========================================================
``stale_init_half_open``            the far end sends two inits with the flag clear, the port
                                    answers the first and loses lane lock before the second
                                    arrives; both ends must come up in one epoch and no frame
                                    of the old epoch may reach the fabric
``init_first_init_lost``            the port's first init is lost and the far end goes up on
                                    the port's second; the port must come up on the far end's
                                    control frame
``old_epoch_control_in_init``       the port loses lane lock while the far end drains a
                                    request; the far end's control frame with the old count
                                    arrives during init and must not add credits (watch the
                                    request rate and the buffer-full drop counter)
``replay_fresh_credit``             a response is replayed after a control frame carried a
                                    higher credit count; the replayed header must carry the
                                    current count and no request may be dropped for a full
                                    buffer
``restart_with_full_buffer``        the top stalls ``rx_grant_req`` until the request buffer
                                    is full, then the link restarts; the port must not take a
                                    request before the buffer has drained, and the far end
                                    must never overfill it
``stale_response_after_restart``    a load is held in the far fabric across a link restart;
                                    its late response must be discarded and the tag's next
                                    load completed by its own response
``fabric_drops_after_core_reset``   the far core is reset with a load in its fabric; the
                                    bench's fabric model drops that response, and a variant
                                    that does not must be caught by the bench's checker
``credit_counts_drained_slots``     requests arrive while the top withholds grants; the
                                    credit count must move only as slots drain to the top
``one_way_lost_control``            requests flow one way into a stalled receiver, and the
                                    control frames returning credit are corrupted; traffic
                                    must resume within the periodic interval
``ledger_alloc_retire_adjacent``    a load to a destination leaves one cycle before or after
                                    a response for another load to the same destination
                                    retires; the destination count and ``dest_open`` must stay
                                    exact
``replay_during_new_frame``         a nack arrives in the cycle after a new frame is chosen;
                                    the new frame and all earlier unacknowledged frames must
                                    be replayed with their first-sent words
``replay_full_window``              32 frames unacknowledged, then a nack of the oldest; every
                                    replayed frame must match the frame first sent under its
                                    number (the window fills only with responses, since
                                    requests alone hold at most 7 frames in it)
=================================== ==========================================================

Left out
--------

The models do not represent lane skew, deskew, lock acquisition or the CRC
itself, the value of the replay timeout, the down limit, the response buffer
(responses reach the ledger as they arrive), the transmit queues, the shared
credit pool, or stores sent by B. The message model runs with one frame in
flight per lane, so a lane never holds two frames at once, and with one link
tag when restarts are modelled. Requests in both directions are checked only
with a one-frame buffer and without restarts. It bounds restarts to two per run. The ledger
model covers one destination limit (2) and treats the framer's other frames
only as the 8-cycle slot that they occupy. The replay model covers one link
epoch and no restart, and does not model the fresh ack, nack and credit fields
or the CRC, which the message model and the testbench cover. No model is
derived from the RTL mechanically: each was written by hand from the RTL and
the documents, and a change to either needs the model changed with it.
