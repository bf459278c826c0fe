Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each fault below was
shown by a failing case, and the plan was changed. Findings R1 to R9 and M1
to M9 came from that review. S1 to S7 came from working cases through the plan
while the specification and the message model were written, and are settled in
:doc:`specification` (Cases settled in the plan).

The last column names the check that covers each case: a bench run
(``+test=NAME``), the message model (``make model``), or a sign-off or flow
report. The bench runs named are written, but none has been run against the
RTL yet, and no layout, clock report or synthesis run exists yet, so no row is
closed. The ledger and replay pipeline model is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A load to node 0x2A routes to port 1, destination 5. The 64-bit header
       had no room for the destination, so the far top could not deliver the
       load, and destination credit 5 never came back.
     - serious
     - The opcode gives the frame kind, which frees room for a 3-bit
       destination in the header. The far top maps arrival port and
       destination to a node.
     - ``+test=routes``: loads to every destination of every port, responses
       checked
   * - R2
     - Four ports each deliver a store every 8 cycles, 0.5 beats per cycle.
       A two-entry output stage holds each entry about 5 cycles from grant to
       exit and passes only 0.4, so the response buffers overflow and replay.
     - serious
     - Four-entry output stages, with the arbiter counting granted beats in
       flight (0.8 beats per cycle).
     - ``+test=workload``, ``+test=stores``, ``+test=responses``;
       ``frame_interval_cycles`` at most 8
   * - R3
     - The fabric sends two beats per port in turn (0, 0, 1, 1, 2, 2, 3, 3).
       With one queue entry per class the dispatch stalls on every second
       beat, giving 10 cycles per frame, or 12 for loads.
     - serious
     - Two queue entries per class in the port, and two credits per port and
       class in the top.
     - ``+test=workload`` with paired beats
   * - R4
     - A control frame returning 2 credits fails its CRC and is never
       replayed, so the far end loses them for good. A dropped response frame
       carrying credit is replayed and counted twice.
     - serious
     - The credit field is a running count modulo 8, read from every frame
       with a good CRC, dropped and duplicate frames included.
     - ``+test=lane_errors``: errors on control and dropped frames, request
       rate measured after; message model, credit conservation
   * - R5
     - A frame replayed 480 cycles after it was first sent carries its old
       ack (36), which maps into the current window as 164 and releases
       frames 161 to 164 unsent.
     - serious
     - Ack, nack and credit are written afresh into every header that
       leaves, replays included, and the CRC is computed as the words leave.
     - ``+test=nack_latency``: late replay with fresh fields, replays
       compared with the fields masked; message model, variant with old
       fields
   * - R6
     - One end's core is reset in mid-traffic. Each end then nacks sequence
       numbers outside the other's window, both replay for ever, and ledger,
       destination and pool credits leak.
     - serious
     - Init frames after a reset or lock loss. The receiver of an init resets
       its window and credits, answers outstanding loads with error
       responses and counts the stores it discards.
     - ``+test=restart``, ``+test=core_reset``: reset of one end in
       mid-traffic, then full traffic; message model with restarts
   * - R7
     - Back-to-back slots repeat each lane's marker every 8 words. With lane 3
       six words late, lock is taken one slot off. Preamble and idles still
       check, every CRC fails, and lock never drops.
     - serious
     - Lock is taken from init frames that follow at least 16 idle words,
       with the smallest spread between lanes. It drops after four
       consecutive CRC failures. Skew is accepted up to ``DESKEW_DEPTH`` less
       2 words.
     - ``+test=skew``: skew over the whole range, a slot slip on lane 3,
       false markers
   * - R8
     - The ledger SRAM holds random data after power-up or a core reset, so a
       destination count can read 0, and loads hang, or a phantom tag is
       retired.
     - serious
     - The ledger writes words 0 to 135 after every core reset before the
       port returns its first transmit credit. The delay is stated.
     - ``+test=core_reset``: fabric beats waiting from the first cycle after
       the reset; gate-level runs from random start states in the sign-off
       (not run yet)
   * - R9
     - Balancing SRAM clock pins against their internal delay would clock
       them about 0.9 ns early, over the 0.7 ns skew target at every SRAM,
       and the top cannot apply it inside a hardened partition.
     - serious
     - SRAM clock pins are balanced at the pin inside the partition. The top
       balances partition pins against the partition's timing view. Replay
       read slack is about 1.3 ns without an offset.
     - clock report: insertion and skew per instance and at every SRAM
       clock pin (no layout yet)
   * - M1
     - A 6-frame request buffer covers 48 cycles against a 37-cycle round
       trip, leaving 11 cycles for both PHY crossings and the grant wait.
     - minor
     - Depth derived with 4 cycles of PHY latency each way and the largest
       skew: 7 frames, with a grant wait of up to 7 cycles.
     - ``+test=workload`` with PHY latency and skew at their limits
   * - M2
     - A ledger allocate and a retire one cycle apart on one destination word
       lose an update: 5 becomes 6 instead of 5.
     - minor
     - The read-modify-write pipeline forwards the writes in flight.
     - ``+test=responses``: allocate and retire in adjacent cycles;
       pipeline model not written yet
   * - M3
     - An error response to a store returns a pool credit that no load took,
       so the pool admits one load too many.
     - minor
     - Loads take the pool credit before the route lookup. A store to an
       invalid route is dropped and counted.
     - ``+test=routes``: pool at its limit with loads and stores to invalid
       routes
   * - M4
     - An AXI reset alone resets the configuration that drives the ports and
       the pool under traffic.
     - minor
     - The configuration registers are reset by the core reset. The AXI reset
       clears only the channel state.
     - ``+test=axi_reset``: AXI reset alone in mid-traffic, configuration
       kept
   * - M5
     - A core reset asserted just after a rising edge of ``clk_axi`` cuts its
       high phase to about 0.5 ns.
     - minor
     - The divider stops synchronously after a whole high phase and stays low
       in reset.
     - ``+test=core_reset``: core reset in each phase of ``clk_axi``
   * - M6
     - The ack of the last outstanding frame is lost. The receiver discards
       each replayed duplicate and, having nothing to send, never acks again.
     - minor
     - A duplicate or out-of-sequence frame makes the receiver send its
       current ack, with nack where a frame was lost, in a control frame if
       no data frame waits.
     - ``+test=nack_latency``: ack loss; message model
   * - M7
     - Merging each pair between its two ports puts about 1,020 wires over
       port 1.
     - minor
     - Each pair merges at its inner port (1 or 2), about 620 bus wires at
       most.
     - placement congestion map of the top (not run yet)
   * - M8
     - The partition estimate of 760 by 1,700 um fits only if every cell
       other than a flip-flop were a NAND2, and a deskew depth of 16 would
       overrun the die.
     - minor
     - Width fixed at 800 um from the rule that the north strip stays at
       least 400 um tall. Height from synthesis at 52%.
     - first synthesis cell and area count (not run yet); outline estimate in
       the specification
   * - M9
     - The header needs three edges after its replay address, so the three
       spare cycles stated were two.
     - minor
     - The buffer samples the replay address on the replay-start edge. Header
       at cycle 9, two cycles spare.
     - ``+test=nack_latency``; ``nack_replay_cycles`` at most 11
   * - S1
     - A load with link tag 5 is in the far fabric when the link restarts.
       The near end answers tag 5 with an error, reuses it for a new load,
       and the old response then completes the new load.
     - serious
     - Quiesce waits until every load delivered to the fabric is answered and
       discards those answers. The fabric drops responses to loads that were
       outstanding when this block's core reset asserted.
     - ``+test=restart``: far loads held across a reset, tags reused; message
       model, stale response assertion and variants without the wait
   * - S2
     - Requests flow only one way. The receiver has no data frames to carry
       its credit count, and the sender runs dry after seven requests.
     - serious
     - A control frame on every change of ack, nack or credit, and at least
       every 64 cycles while up and idle.
     - ``+test=stores``: one-way stores; ``+test=lane_errors``: lost control
       frames
   * - S3
     - One link is dead. Its port stops returning transmit credits, the beat
       for it waits at the head of the dispatch, and all four ports stop.
     - serious
     - Lock lost after 256 cycles without a slot start or four CRC failures,
       link left after ``cfg_down_limit`` replays without progress. While not
       up the port answers loads with errors, drops stores and responses and
       keeps returning credits.
     - ``+test=dead_link``: other ports at full rate, link down after replays
       without progress
   * - S4
     - A link restart gives the far transmitter 7 credits while the near
       request buffer still holds frames, so new requests meet a full buffer.
     - serious
     - Quiesce drains the receive buffers before any init. No numbered frame
       is taken until the init exchange completes.
     - ``+test=restart``: restart with a full request buffer; message model,
       full-buffer assertion and variant without the drain
   * - S5
     - Lane and fabric budgets counted from an ideal clock ignore an
       insertion delay of up to 5.1 ns.
     - serious
     - Budgets count from the mean clock arrival at the registers. The PHY
       and the fabric are clocked with that latency (integration).
     - sign-off port budgets and port skew in the func mode (not run yet)
   * - S6
     - In scan capture the AXI4-Lite registers run on the divider's bypass
       and the core registers on the tree, and no mode times hold between
       them.
     - serious
     - A capture mode (``test_mode`` 1, ``scan_en`` 0) at 25 MHz, analysed and
       repaired for hold.
     - sign-off setup and hold in the capture mode (not run yet)
   * - S7
     - A far end receives an init with the ack flag set before sending one,
       goes up and sends no more inits. The near end waits for one for ever.
     - serious
     - A port in init with its ack flag set also goes up on a good control or
       numbered frame, and takes it as if up.
     - message model, variant that goes up only on an init; no bench run yet
