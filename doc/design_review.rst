Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each fault below was
shown by a failing case, and the plan was changed. Findings R1 to R9 and M1
to M9 came from that review. S1 to S7 came from working cases through the plan
while the specification and the message model were written. S8 to S14 came
from the protocol models and from the RTL, and L1 to L3 and P1 are limits and
departures found while building the design. The cases that changed a rule are
settled in :doc:`specification` (Cases settled in the plan).

The last column names the check that covers each case and gives its result:
a testbench run (``+test=NAME``), a run of ``make model``, a property check of
the testbench, or a flow or sign-off run named by its run record.

The testbench results are those of the sign-off's bench, coverage and mutant
steps of the run ``rel-3`` on the RTL of commit 049fd0e, in which all twelve
runs pass at both levels (Testbench, Figures). The same runs pass on the
synthesized and the final netlists of both levels in sign-off's gate-level
runs. Coverage and the mutant runs pass at both levels, with every survivor
explained (Testbench, Coverage and mutants). A run passing means that every
check that it makes held. The testbench does not enable the RTL's assertions.
The ``make model`` outcomes are those recorded in :doc:`protocol_model`
(Results), where every main run passes and every variant fails with the error
that its choice prevents.

Both levels are signed off. The run ``rel-3``, one ``make signoff`` from an
empty build folder at commit 049fd0e, ended SIGNOFF PASS on the partition
(``so-11``) and on the top (``lt-so-10``), and the project's own checks passed
on the same build (``oc-10``). Earlier runs named in the table are those in
which a case was first seen covered.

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
       checked (passes)
   * - R2
     - Four ports each deliver a store every 8 cycles, 0.5 beats per cycle.
       A two-entry output stage holds each entry 6 cycles from grant to
       release and passes only 0.33, so the response buffers overflow and
       replay.
     - serious
     - Four-entry output stages, with the arbiter counting granted beats in
       flight (0.67 beats per cycle).
     - ``+test=stores``: ``store_interval_cycles`` 8.00;
       ``+test=workload``: ``frame_interval_cycles`` 8.00;
       ``+test=responses``: ``response_interval_cycles`` 8.00 (all pass)
   * - R3
     - The fabric sends two beats per port in turn (0, 0, 1, 1, 2, 2, 3, 3).
       With one queue entry per class the dispatch stalls on every second
       beat, giving 10 cycles per frame, or 12 for loads.
     - serious
     - Two queue entries per class in the port, and two credits per port and
       class in the top.
     - ``+test=workload`` with paired beats: ``frame_interval_cycles`` 8.00
       (passes)
   * - R4
     - A control frame returning 2 credits fails its CRC and is never
       replayed, so the far end loses them for good. A dropped response frame
       carrying credit is replayed and counted twice.
     - serious
     - The credit field is a running count modulo 8, read from every control
       and numbered frame with a good CRC, dropped and duplicate frames
       included.
     - ``+test=lane_errors``: errors on control and dropped frames,
       ``recovered_request_interval_cycles`` 8.00 (passes); message
       model, credit conservation (passes), ``link_credit_on_delivery``
       (fails as required)
   * - R5
     - A frame replayed 480 cycles after it was first sent carries its old
       ack (36), which maps into the current window as 164 and releases
       frames 161 to 164 unsent.
     - serious
     - Ack, nack and credit are written afresh into every header that
       leaves, replays included, and the CRC is computed as the words leave.
     - ``+test=nack_latency``: late replay with fresh fields, replays
       compared with the fields masked (passes); message model,
       ``link_replay_old_fields`` (fails as required)
   * - R6
     - One end's core is reset in mid-traffic. Each end then nacks sequence
       numbers outside the other's window, both replay for ever, and ledger,
       destination and pool credits leak.
     - serious
     - Init frames after a reset or lock loss. The receiver of an init resets
       its window and credits, answers outstanding loads with error
       responses and counts the stores it discards.
     - ``+test=restart``, ``+test=core_reset``: reset of one end in
       mid-traffic, then full traffic (passes); message model with two
       restarts (passes)
   * - R7
     - Back-to-back slots repeat each lane's marker every 8 words. With lane 3
       six words late, lock is taken one slot off. Preamble and idles still
       check, every CRC fails, and lock never drops.
     - serious
     - Lock is taken from init frames that follow at least 16 idle words,
       with the smallest spread between lanes. It drops after four
       consecutive CRC failures. Skew is accepted up to ``DESKEW_DEPTH`` less
       2 words.
     - ``+test=skew``: skew over the whole range (``max_skew_words`` 6), a
       slot slip on lane 3, false markers (passes)
   * - R8
     - The ledger SRAM holds random data after power-up or a core reset, so a
       destination count can read 0, and loads hang, or a phantom tag is
       retired.
     - serious
     - The ledger writes words 0 to 135 after every core reset before the
       port returns its first transmit credit, at edge 140 of the release.
     - ``+test=core_reset``: a load waiting from the first cycle after the
       reset, ``first_refusal_cycles`` 152, at least 138, and the same first
       refusals after each of 32 core resets (passes). The same run passes on
       both levels' netlists from random start states.
   * - R9
     - Balancing SRAM clock pins against their internal delay would clock
       them about 0.9 ns early, over the 0.7 ns skew target at every SRAM,
       and the top cannot apply it inside a hardened partition.
     - serious
     - SRAM clock pins are balanced at the pin inside the partition. The top
       balances partition pins against the partition's timing view. Replay
       read slack is about 1.3 ns without an offset.
     - Flat clock report of ``oc-10`` (both levels' routed netlists with the
       sign-off's parasitics, slow corner, func): 3.435 to 4.058 ns of
       insertion over the four instances, the top and all 20 SRAM clock
       pins, within 5.1 ns, and a core skew of 0.623 ns within 0.7 ns, the
       divider register included as the earliest sink. The SRAM clock pins
       arrive at 3.718 to 3.774 ns, the sinks of the four instances at 3.718
       to 4.058 ns, the top's registers at 3.435 to 4.049 ns, and the four
       partition clock pins at 2.701 to 2.726 ns (late arrival). The skew
       inside each instance, SRAM clock pins included, is 0.321 ns, over the
       0.3 ns that :doc:`floorplan` (Clock tree) gives the partition's tree.
       The ``clk_axi`` registers follow the divider as a group of their own,
       0.499 ns after the core mean. At the fast corner the core skew is
       0.323 ns. Partition sign-off ``so-11``: clock skew 0.200 ns, port
       skew 0.129 ns (passes).
   * - M1
     - A 6-frame request buffer covers 48 cycles against a 37-cycle round
       trip, leaving 11 cycles for both PHY crossings and the grant wait.
     - minor
     - Depth derived with 4 cycles of PHY latency each way and the largest
       skew: 7 frames, with a grant wait of up to 9 cycles.
     - ``+test=workload`` with PHY latency 4 and skew up to 6 on every port
       (passes)
   * - M2
     - A ledger allocate and a retire one cycle apart on one destination word
       lose an update: 5 becomes 6 instead of 5.
     - minor
     - The read-modify-write pipeline forwards the writes in flight.
     - ``+test=responses``: allocate and retire swept over the slot phase
       (passes); ledger pipeline model (passes), ``ledger_no_forward``
       and ``ledger_6_apart_forward_written_only`` (fail as required).
       A copy of the RTL with the ledger's count forwarding removed fails
       ``+test=responses`` and ``+test=workload``. The forward from the
       waiting count write cannot be reached at the pins: the testbench's
       property check (``make -f tb/Makefile forwarding``) proves it
       unreachable with response lookups 7 or more cycles apart and reaches
       it at 6 (passes).
   * - M3
     - An error response to a store returns a pool credit that no load took,
       so the pool admits one load too many.
     - minor
     - Loads take the pool credit before the route lookup. A store to an
       invalid route is dropped and counted.
     - ``+test=routes``: pool at its limit with loads and stores to invalid
       routes, ``POOL_SIZE`` lowered below the loads past the pool (passes)
   * - M4
     - An AXI reset alone resets the configuration that drives the ports and
       the pool under traffic.
     - minor
     - The configuration registers are reset by the core reset. The AXI reset
       clears only the channel state.
     - ``+test=axi_reset``: AXI reset alone in mid-traffic, configuration
       kept (passes)
   * - M5
     - A core reset asserted just after a rising edge of ``clk_axi`` cuts its
       high phase to about 0.5 ns.
     - minor
     - The divider stops synchronously after a whole high phase and stays low
       in reset.
     - ``+test=core_reset``: core reset in each phase of ``clk_axi`` (passes)
   * - M6
     - The ack of the last outstanding frame is lost. The receiver discards
       each replayed duplicate and, having nothing to send, never acks again.
     - minor
     - A duplicate or out-of-sequence frame makes the receiver send its
       current ack, with nack where a frame was lost, in a control frame if
       no data frame waits.
     - ``+test=nack_latency``: ack loss, ``duplicate_ack_cycles`` 32, at
       most 48 (passes); message model (passes)
   * - M7
     - Merging each pair between its two ports puts about 1,020 wires over
       port 1.
     - minor
     - Each pair merges at its inner port (1 or 2), about 620 bus wires at
       most.
     - Top routing, global route: 3,884 tracks overflowed at first
       (``lt-grt-1``), nearly all in the 100 um of the north strip above
       ``u_port1`` and ``u_port2`` on Metal2 and Metal3, which the record
       traces to the density of the partitions' north pins (about 700 on
       each edge). With the adjustments on Metal2 and Metal3 lowered to 0.25,
       38 tracks overflowed (``lt-grt-3``). The later layouts overflowed on
       274 gcell edges (``lt-so-1``) and 65 (``lt-ir-1``, the layout of
       ``lt-so-2`` before repair), and detailed routing ended with no
       violation in each. The pair buses' own share of
       the wiring over port 1 is not reported apart.
   * - M8
     - The partition estimate of 760 by 1,700 um fits only if every cell
       other than a flip-flop were a NAND2, and a deskew depth of 16 would
       overrun the die.
     - minor
     - Width chosen from the rule that the north strip stays at least 400 um
       tall, height from synthesis at 52%. The synthesized netlist needed
       880 um, since 800 um left a strip of about 231 um.
     - Synthesis of the RTL at commit 5db4956 gives 16,997 cells and 6,564
       registers. The partition of 880.00 by 1,787.94 um is at 52.0% at the
       floorplan and 53.5% routed (``so-2``). The floorplan check passes on
       the final database (``lp-check-3``).
   * - M9
     - The header needs three edges after its replay address, so the three
       spare cycles stated were two.
     - minor
     - The buffer samples the replay address on the replay-start edge. With
       the lane register as the framer's only output register, the header is
       on the lane output at cycle 8, three cycles spare.
     - ``+test=nack_latency``: ``nack_replay_cycles`` 8, at most 11
       (passes); replay pipeline model (passes), three read-path variants
       (fail as required)
   * - S1
     - A load with link tag 5 is in the far fabric when the link restarts.
       The near end answers tag 5 with an error, reuses it for a new load,
       and the old response then completes the new load.
     - serious
     - Quiesce waits until every load delivered to the fabric is answered and
       discards those answers. The fabric drops responses to loads that were
       outstanding when this block's core reset asserted.
     - ``+test=restart``: far loads held in the local fabric for 1,300
       cycles across a reset, past the lock timeout and the ledger flush, then
       the tags reused (passes). A copy of the RTL without the wait fails it,
       with link 2 up 576 cycles after the far end's reset. Message model,
       ``link_quiesce_skips_fabric`` and ``link_fabric_keeps_loads`` (fail as
       required).
   * - S2
     - Requests flow only one way. The receiver has no data frames to carry
       its credit count, and the sender runs dry after seven requests.
     - serious
     - A control frame on every change of ack, nack or credit, and at least
       every 64 cycles while up and idle.
     - ``+test=stores``: one-way stores, ``one_way_store_interval_cycles``
       8.00 (passes); ``+test=lane_errors``: lost control frames
       (passes); message model, ``link_control_only_on_change`` (fails as
       required)
   * - S3
     - One link is dead. Its port stops returning transmit credits, its
       request queue in the dispatch fills, the next beat for it waits in the
       lookup stage, and all four ports stop.
     - serious
     - Lock lost after 256 cycles without a slot start or four CRC failures,
       link left after ``cfg_down_limit`` replays without progress. While not
       up the port answers loads with errors, drops stores and responses and
       keeps returning credits. The request queue only delays the stall by
       two beats.
     - ``+test=dead_link``: ``live_port_interval_cycles`` 8.00 beside a dead
       link, link down after replays without progress (passes; passes on
       the RTL with the request queues in ``doc-15-1``)
   * - S4
     - A link restart gives the far transmitter 7 credits while the near
       request buffer still holds frames, so new requests meet a full buffer.
     - serious
     - Quiesce drains the receive buffers before any init. No numbered frame
       is taken until the init exchange completes.
     - ``+test=restart``: restart with a full request buffer (passes);
       message model, ``link_quiesce_skips_drain`` (fails as required)
   * - S5
     - Lane and fabric budgets counted from an ideal clock ignore an
       insertion delay of up to 5.1 ns.
     - serious
     - Budgets count from the mean clock arrival at the registers. The PHY
       and the fabric are clocked with that latency (integration).
     - Partition sign-off ``so-5`` (SIGNOFF PASS): sdc, constrained,
       exceptions and slack pass, with the budgets counted from the mean
       clock arrival and a port skew of 0.102 ns. Top sign-off ``lt-so-2``:
       clocks passes with a port skew of 0.269 ns, and slack passes in every
       mode and corner, setup +0.237 ns. The top's constrained check stays
       open on the partitions' scan pins, whose views have no arcs there.
   * - S6
     - In scan capture the AXI4-Lite registers run on the divider's bypass
       and the core registers on the tree, and no mode times hold between
       them.
     - serious
     - A capture mode (``test_mode`` 1, ``scan_en`` 0) at 25 MHz, analysed and
       repaired for hold.
     - Capture hold is repaired at both levels. Partition: route check
       ``lp-check-3``, capture hold +0.187 ns slow and +0.077 ns fast, and
       sign-off ``so-5``, slack passing in every mode (SIGNOFF PASS). Top:
       sign-off ``lt-so-2``, capture hold +0.314 ns slow and +0.099 ns fast,
       slack passing in every mode and corner. No run of the flat timing of
       the project's checks in capture mode is recorded.
   * - S7
     - A far end receives an init with the ack flag set before sending one,
       goes up and sends no more inits. The near end waits for one for ever.
     - serious
     - A port in init with its ack flag set also goes up on a good control or
       numbered frame, and takes it as if up.
     - message model, ``link_up_only_on_init`` (fails as required);
       ``+test=skew`` counts the restarts that take this path (passes)
   * - S8
     - The far end sends two inits with the flag clear. This end answers the
       first, loses lane lock, passes a short quiesce, takes the second and
       goes up paired with a far end that is still in the previous epoch.
     - serious
     - Quiesce lasts at least 64 cycles, which covers the frames in flight
       both ways, and ignores every frame, inits included.
     - message model, ``link_short_quiesce`` (fails as required); no
       testbench run
   * - S9
     - An end in init falls back to quiesce on losing lane lock. Quiesce with
       the ledger flush lasts about 400 cycles, longer than the far end's
       256-cycle lock timeout, so the two ends alternate between quiesce and
       init for ever.
     - serious
     - Lane lock loss restarts the link only from up. In quiesce it starts the
       settle time again, and in init it changes nothing.
     - ``+test=restart``, ``+test=core_reset``: every link must come up after
       each reset (passes). The testbench's far end quiesces for only 64
       cycles, under the 256-cycle lock timeout, so no run recreates the
       alternation, and the message model has no lock timeout. No check
       covers it yet.
   * - S10
     - This end loses lane lock while the far end drains a request slot. The
       far end's next control frame reaches this end in init, and its old
       count is added to the fresh credits.
     - serious
     - Ack, nack and credit are read only while up, or from the frame that
       brings the port up, and only from control and numbered frames.
     - message model, ``link_fields_while_not_up`` (fails as required); no
       testbench run
   * - S11
     - A new frame chosen in the cycle in which a nack rewinds the window
       moves the send pointer once more, and the replay skips the lost frame.
     - serious
     - The new frame is sent without moving the send pointer, and the replay
       covers it.
     - replay pipeline model (passes); ``+test=nack_latency`` (passes);
       no run aims a nack at that cycle
   * - S12
     - A far end answers one load twice. The second lookup finds the entry
       still valid while the first retire write waits for the SRAM port.
     - minor
     - A lookup is ok only while its tag is set in the ledger's bitmap of
       allocated tags. The second response is discarded and counted.
     - ``+test=routes``: a far end answering one tag twice (passes)
   * - S13
     - Response lookups 5 cycles apart let a lookup hit while the previous
       retire waits for the SRAM port.
     - minor
     - Lookups at least 6 cycles apart. The receive path asks at most once
       per slot.
     - ledger pipeline model, ``ledger_responses_5_apart`` (fails as
       required), ``ledger_responses_6_apart`` (passes); assertion
       ``retire_not_overtaken`` in ``link_ledger``, which the testbench runs
       do not enable
   * - S14
     - The interface gave a response on ``fab_out_rsp`` the node of its load
       as sent, but the transmit bus carries only the route's node, so the
       ledger cannot record the original one.
     - serious
     - A response carries the route's ``{3'b000, port, dest}`` and the
       fabric's own tag, by which the fabric matches it.
     - every testbench run that returns a load response, checked against the
       route's node and the fabric's tag (passes)
   * - L1
     - Beats offered to the ports in turn, loads and stores drawn at random:
       a beat for a port whose request queue in the dispatch is full holds up
       the single lookup stage, and the slowest port falls below one frame
       per 8 cycles.
     - limit
     - A request queue of two entries per port behind the lookup stage
       (commit 08d2070), so that a beat for a port without a transmit credit
       no longer holds up the others. The rate is stated for beats offered
       to the ports in turn, and the random mix stays a known limit.
     - ``+test=workload``: ``mixed_frame_interval_cycles`` 8.37 to
       9.86 over seeds 1 to 1000, mean 8.87 (``doc-15-3``), reported
       and not bounded
   * - L2
     - Init frames 16 idle words apart give a unique lane alignment only up
       to a ``DESKEW_DEPTH`` of 13, and the request buffer keeps the rate at
       the largest skew only up to 12.
     - limit
     - ``DESKEW_DEPTH`` stays at 8.
     - ``+test=skew`` at depth 8, with a false marker one slot after each
       init frame (passes); no run at other depths
   * - L3
     - A slot whose preamble or SFD word is corrupted is not seen, so it is
       counted nowhere and does not count toward the four CRC failures.
     - limit
     - None. Go-back-N recovers a numbered frame lost this way, and the
       256-cycle slot timeout drops the lock.
     - no run corrupts only a preamble or SFD word
   * - P1
     - Metal5 straps over the whole partition core ran along the Metal1
       rails and cut off their via stacks to TopMetal1.
     - serious
     - The core grid joins Metal1 to TopMetal1 directly, and Metal5 carries
       straps only over the macros, along their Metal4 supply pins. This
       departs from the plan's grid.
     - Floorplan check of the grid's layers (passes). The static drop is
       0.06% inside the partition (``so-2``) against its share of 2.0%, and
       0.48% on VDD and 0.25% on VSS at the top (``lt-ir-1``) against 1.0%.
       The top's ``ir`` check passes in sign-off ``lt-so-2``.

Findings on the routed design
-----------------------------

The routed partition and top were read against the specification once more,
without running a flow. The cases below came from that reading (D1 to D4),
from the review of the changed clock plan that D2 asked for (C1 to C3), and
from building the fixes and from releases 1.0 and 1.1 (B1 to B8).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The top's scan segment stood between the ``scan_in`` pins and
       ``u_port0``, which rewired eight inputs of a hardened block that the
       RTL connects to ``scan_in``, so equivalence compared different macro
       inputs.
     - serious
     - The top's segment follows port 3 and ends in its own lockup latch
       ahead of the ``scan_out`` pins, the only ports listed as inserted.
     - top sign-off's ``equiv`` and ``rtl`` checks (pass in ``lt-sta-8``
       and ``lt-so-8``, with no register left undecided); scan shift
       simulation through all eight chains (``oc-7``)
   * - D2
     - The divider register, a core-domain sink, was clocked 1.35 ns before
       the latest flop, so the core skew was 1.350 ns against 0.7 ns.
     - serious
     - The register lies inside the window, at its early side, and the
       ``clk_axi`` registers follow as a group of their own, reported with
       their offset (:doc:`floorplan`, Clock tree).
     - clock report at the slow and fast corners in every mode: core skew
       0.623 ns and 0.323 ns with the divider register as the earliest sink,
       ``clk_axi`` offset 0.499 ns in func at the slow corner (``oc-10``,
       passes)
   * - D3
     - The partition's lane budgets equalled the die pins' 3.0 ns, although
       the top puts a buffer, its wire and hold padding between the die pin
       and the partition pin (up to 1.07 ns in and 1.03 ns out), so a
       partition meeting its budgets could miss the top's.
     - minor
     - Lane budgets at the partition pin are the die's 3.0 ns plus the top's
       lane row at the slow corner, rounded up to 4.25 ns each way
       (:doc:`specification`, Port budgets of the partition).
     - partition sign-off with the derived budgets (``so-9``, passes); flat
       timing prints the lane row's delay on every layout (at most 1.055 ns
       in and 1.019 ns out in ``oc-7``)
   * - D4
     - With request beats offered in random port order, one port can be
       offered requests faster than it sends them. Once its request queue in
       the dispatch is full, the next beat for it waits in the lookup stage,
       and the slowest port falls below one frame per 8 cycles.
     - minor
     - The request queues of L1. :doc:`interface` states the fabric order
       for the full rate, and the random-order figure is a listed limit.
     - ``+test=random_order``: 8.81 to 10.27 cycles per frame over
       seeds 1 to 1000, mean 9.43 (``doc-15-2``), at most 10.89 over the
       gate-level runs' reseeding of 1 to 3000 (``tb-15-3``), bounded at
       11.00. The release 1.4 run's bench (``so-20``, ``lt-so-19``), before
       the request queues, printed 10.84
   * - C1
     - Moving the divider register by about 1.2 ns moves the launch of
       every ``clk_axi`` path into ``clk_core`` by as much: the held read
       address into ``read_hold`` had 0.989 ns of setup slack and would end
       about 0.23 ns short.
     - serious
     - The register sits at the early side of the window (0.35 ns before
       the top's core mean), and ``clk_axi`` gets a tree of two buffer
       levels built by place in place of the tree builder's six, which takes
       about 0.3 ns off the offset.
     - top sign-off's ``slack`` check in every mode and corner
       (``lt-so-10``, passes, worst setup +0.303 ns in
       shift and capture and +0.314 ns in func at the slow corner); flat timing in every mode and corner
       (``oc-10``, passes, worst setup +0.314 ns at the slow corner in func,
       +0.166 ns in shift and capture). The divider register arrives 0.395
       ns before the top's core mean at the slow corner (``oc-10``).
   * - C2
     - ``rst_axi_n`` is timed against the core clock's mean and captured on
       ``clk_axi``: its removal slack of 0.283 ns at the fast corner would
       fall to about -0.29 ns with the later ``clk_axi``.
     - serious
     - The earlier divider register of C1 brings it back, and the repairs
       after the tree and after routing pad what remains.
     - top sign-off's ``slack`` check, removal included (``lt-sta-9``:
       ``rst_axi_n`` removal +0.900 ns slow; ``lt-so-10``, passes)
   * - C3
     - The changed plan understated the ``clk_axi`` offset (1.1 to 1.25 ns,
       not 0.8 to 1.0), counted 148 ``clk_axi`` registers where there are 80,
       and named a crossing that does not exist.
     - minor
     - Figures restated from the layout (:doc:`floorplan`, Clock tree).
     - clock report, ``clk_axi`` group (``oc-10``: 80 registers, 0.499 ns
       after the core mean in func and 0.173 ns in shift and capture at the
       slow corner, passes)
   * - B1
     - The pin placer clustered each lane's 32 partition pins in 31 to 130
       um and moved them with every placement. With one buffer for each lane
       port in the single row below the partitions, plus hold padding, the
       row overflowed into horizontal detours (up to 1,818 gcells over
       capacity at global route).
     - serious
     - The floorplan script spreads each lane's pins evenly over its quarter
       of the south edge, 4.3 um apart.
     - global route of the top (44 to 49 gcells over capacity, routed with
       no violation)
   * - B2
     - The flow's own repair after global routing padded the lane inputs
       before the hold split moved the partitions' clock pins, and the split
       stepped by the slow corner's arrival against the fast corner's
       margins, so it left the lane inputs at 0.012 ns.
     - minor
     - The split runs first, one buffer at a time on the fast corner's
       margins, and the repairs follow it in the same hook; the partitions'
       registers stay within 0.15 ns before the top's, for the core skew.
     - global route of the top; clock report
   * - B3
     - On the north edge the top takes more than the 3.75 ns that the
       partition's budget leaves it on several groups (up to 5.77 ns on
       ``tx_data`` into ``u_port3``), while the partition's side of the same
       groups is short, so the budgets alone do not bound the top there.
     - limit
     - Closed in release 1.1. Each north-edge group has its own budget, the
       top's share at the worst of the four instances in two routes of the
       top on the banded floorplan plus 0.75 ns, and flat timing judges
       every share against its group's budget and fails where one is over it
       (:doc:`specification`, Port budgets of the partition).
     - flat timing's share verdict (``oc-10``, passes): every share within
       its budget at all four instances, the closest ``rx_header`` at
       ``u_port0`` (4.136 of 4.25 ns) and the largest ``rx_valid`` at
       ``u_port0`` (4.791 of 5.50 ns); partition sign-off at those budgets
       (``so-11``, passes). The bad case ``tests/cases/bad_north_share.tcl``,
       four delay cells on ``u_port3``'s ``tx_valid``, fails the verdict as
       it must (``make flat-timing-case`` in ``oc-10``: ``u_port3 tx_valid
       (in) 3.956 ns over the partition's budget of 3.00 ns``).
   * - B4
     - The partition's timing views and the project's flat timing read the
       flow's nominal extraction at both corners, where sign-off takes the
       capacitance times 1.12 at the slow corner and 0.88 at the fast one.
       On the layout of release 1.0 (``rel-1``) flat timing on the
       sign-off's parasitics missed setup by 75 ps into ``u_port3``'s
       transmit queue, while the top's sign-off, timing the partition by its
       views, passed.
     - serious
     - ``make signoff`` extracts the partition's parasitics with the sign-off
       first and writes the views from them, and the flat check reads the
       sign-off's parasitics of both levels.
     - flat timing on the sign-off's parasitics: -0.075 ns on ``rel-1``
       (``oc-6``), +0.201 ns on ``rel-2`` (``oc-7``)
   * - B5
     - After the partition was rebuilt, its lane inputs asked the top for
       more hold, and the top's repair filled the single row below the
       partitions with hold padding. Detailed placement then moved 494 of the
       512 lane buffers into the west margin, several hundred microns from
       their ports, and global routing overflowed below ``u_port0`` and
       ``u_port3``.
     - serious
     - Each lane buffer is placed on the site nearest its port and held
       there (commit 094f2c2), and the partition's lane inputs hold 0.3 ns
       beyond the die pins' minimum, padded inside the partition (commit
       049fd0e).
     - top's global route in ``rel-3``: 21 gcell edges over their adjusted
       capacity with free tracks, routed with no violation (``lt-so-10``);
       lane row at most 0.279 ns in and 0.890 ns out at the slow corner
       (``oc-10``); 128 hold buffers on the lane inputs inside the partition
       and 214 on the lane outputs in the top (Hold closure record)
   * - B6
     - The router's antenna check counts a partition input's gate area only
       from the one layer that the partition's abstract names for it
       (Metal5 on ``scan_in``), so it never checks a long drop on a lower
       layer to such a pin. On the banded floorplan the blanket of diodes
       failed sign-off's antenna check on one net (``u_port0/scan_in[7]``,
       ratio 374.71 against 200 on Metal4, ``lt-ant-10``).
     - serious
     - The antenna script states each partition input's gate area again for
       every layer, places a diode only on a partition pin whose abstract
       states no area, and leaves the rest to the router's repair (commit
       77d0c12; ``runs/link_top_antenna.rst``).
     - sign-off's antenna check on the routed layout and after both
       post-route repairs (``lt-ant-13``, ``lt-ant-14``, 116 diodes);
       top sign-off ``lt-so-10`` (passes, no net over a rule, 68 diodes on the final
       layout: 4 from the script, 64 from the router's repair)
   * - B7
     - Detailed placement keeps every cell that is not a member out of the
       INCLUSIVE placement regions. Cells that global placement put inside
       the stage and pair bands, mostly repair buffers and the ``scan_en``
       tree, are moved out of them at legalisation.
     - minor
     - None in this release. The regions are kept, and the shares that
       result are measured and judged by flat timing on every layout.
     - detailed placement of the top in ``rel-3``: 660 cells that are not
       members lay in the bands after global placement and none after
       detailed placement, moved by up to 338 um (read from the databases
       before and after that step); flat timing's share verdict (``oc-10``,
       passes)
   * - B8
     - ``rx_header`` at ``u_port0`` takes 4.136 ns of its 4.25 ns budget on
       the signed-off layout, 0.114 ns inside. Its share moved by about
       0.7 ns between routes of the top (3.47 ns in ``oc-8``, 4.14 ns in
       ``oc-10``), so a later route of the top can take it over its budget.
     - limit
     - None in this release. Flat timing judges the share on every layout
       and fails where it is over the budget.
     - flat timing's share verdict, ``rx_header`` at ``u_port0`` (``oc-10``:
       4.136 of 4.25 ns, passes)

Review of the north-edge plan
-----------------------------

The changed plan for the north edge of the partitions copies the transmit
register once for each port, adds a configuration and status-select copy for
each port, and places per-port and per-pair logic above the partitions. The
rows N1 to N5 came from a review of that plan before its RTL was written. The
plan was read against :doc:`interface`, :doc:`specification`, the RTL and the
testbench at commit 2aa1972. To settle the cases, a copy of that RTL with the
transmit copies and the configuration copies applied was built outside the
repository and ran all twelve testbench runs, which passed with the same
figures as the RTL at that commit (``frame_interval_cycles`` 8,
``nack_replay_cycles`` 8, ``first_refusal_cycles`` 152). A short directed case
on the RTL at that commit and on the changed copy wrote ``STATUS_SELECT`` and
read ``STATUS_PORT0`` at each ``clk_axi`` edge after the write. The plan
was then built (commits 3cbd796, e5783b5, 56fd445 and 049fd0e) and signed off
in the run ``rel-3``, which the last column cites.

The plan holds on these points. Each port reads ``tx_header`` and
``tx_data`` only where its ``tx_valid`` is high, and no assertion, monitor or
model reads the bus. The configuration copies share the register file's reset
and reset values, including the pin reset in ``test_mode``. No unit needs the
configuration in the cycle in which it is written, since ``POOL_SIZE`` and the
route table are not copied. The credit loop, the sustained rate, the nack
replay bound and the partition-to-fabric path gain no cycle. The receive
groups need no registers of their own. The ``rx_pending_*`` group into an
arbiter at the centre keeps about its rel-2 share (5.10 ns at ``u_port3``),
and a top budget of 5.5 ns leaves the partition 1.775 ns, more than its side
of that group (at most 1.30 ns in ``oc-7``). The copies add 1,027 registers
and clock gates to the top's 21,135 synthesized cells, well inside the
ceiling of 45,000.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - ``status_data`` of ``u_port3`` into the register file placed at the
       west end. In ``oc-7`` that group took 4.68 ns at ``u_port3`` with the
       register file in the cluster over ``u_port1`` and ``u_port2``, so at
       the west end, about twice as far, it cannot meet the plan's budget of
       about 4.5 ns, and the flat slack on ``u_port3``'s north outputs was
       only 0.877 ns. A register on ``status_data`` is no remedy, because
       the ``status_select`` copy has used the one cycle that the status read
       rule leaves.
     - serious
     - Keep ``read_hold``, the read multiplexer and the configuration
       registers in a region at the centre of the north strip, where rel-2
       had them, and derive the ``status_data`` and ``status_select`` budgets
       from that place. Add no register to ``status_data``.
     - ``status_data`` is not in a centre region. No region holds
       ``read_hold``, the read multiplexer or the configuration registers,
       and the placer put ``read_hold`` at the west end of the north strip
       beside the AXI4-Lite pins (x 202 to 675 um in ``rel-3``). The
       ``status_data`` budget was set instead from its measured share at
       that place, 6.00 ns, and no register was added. Flat timing's share
       verdict (``oc-10``, passes): 4.305 ns at ``u_port3``, the worst of
       the four instances, 1.695 ns inside the budget.
   * - N2
     - A request beat in the lookup stage is sent to port 3. Its data now
       passes the request and response multiplexer, whose select
       (``rsp_send``) comes from the credit counters and fans out to 304
       bits, and then the tree across the strip to copy 3, in one cycle. That
       tree took most of the 5.77 ns share of ``tx_data`` at ``u_port3``.
       The long wire is moved inside the top and not removed, and the plan
       budgets only the north-edge groups, so this path has no figure.
     - minor
     - Count the path from the lookup stage and the response input stage to
       each copy in the plan, with the enables of the copies' clock gates,
       and keep both stages at the centre so that no copy is more than half
       the strip away.
     - flat setup at the slow corner in func (``oc-10``, passes): the three
       worst endpoints of the design are transmit copies,
       ``u_stage2.tx_data[65]`` at +0.31 ns, ``u_stage3.tx_data[65]`` at
       +0.38 ns and ``u_stage0.tx_data[65]`` at +0.48 ns; top sign-off's
       ``slack`` check (``lt-so-10``, passes, worst setup in func
       +0.314 ns at the slow corner). The path is the worst of
       the top, so its margin is the level's. These figures precede the
       request queues of commit 08d2070, which add the four queue heads and
       the round-robin grant to the sources of this path, and no layout of
       that RTL is recorded.
   * - N3
     - The plan keeps the four equal configuration copies by the synthesis
       register policy that pairs registers with the RTL. That policy removes
       equal registers, so under it alone one register per bit would again
       drive all four partitions. The copies stay only through the synthesis
       script's separate setting that keeps registers equal to others (Tools,
       Files).
     - minor
     - State that setting as the reason in the plan, and let the placement
       region script fail when it finds fewer than four copies of a
       configuration register or of the transmit register.
     - synthesis of the changed top in ``rel-3`` keeps the copies, and the
       region script on the top's floorplan found 642 instances in each of
       the four stages and 611 in each pair merge, so it passed. After that
       run, ``make top-regions-case`` takes one register out of ``u_stage3``
       on the top's floorplan, and the script stops with "the port stages
       differ in size: 642 642 642 641 instances", as it must.
   * - N4
     - A read of ``STATUS_PORT0`` completes at the first ``clk_axi`` edge
       after the edge W at which a write of ``STATUS_SELECT`` takes effect
       (W+2). In the timed design it returns the previous counter. On the RTL
       at commit 2aa1972 the directed case returned the new one, since in
       simulation the ``clk_axi`` edge takes ``read_hold`` after the same
       ``clk_core`` edge has loaded it again. Simulation therefore reads one
       cycle later than the interface states, and a status read includes
       events flagged 4 cycles before it. With the plan's copy the rule at
       W+4 has no margin in the timed design and one cycle in simulation, so
       no testbench run can show a fault there.
     - minor
     - Load ``read_hold`` only in the ``clk_core`` cycle that ends one period
       before the ``clk_axi`` edge (``read`` with ``axi_phase`` high), as the
       register write is qualified, so that simulation and the timed netlist
       read the same cycle. Add reads of ``STATUS_PORTn`` completing at W,
       W+2 and W+4 after a ``STATUS_SELECT`` write to the testbench.
     - all twelve testbench runs pass on the RTL of commit 049fd0e and on
       both levels' netlists in sign-off's gate-level runs (``so-11``,
       ``lt-so-10``). After that run, commit 305d146 added the status read
       case to ``+test=axi_reset``: twelve ``STATUS_SELECT`` writes with
       reads of ``STATUS_PORT0`` to ``STATUS_PORT3`` completing at W, W+2 and
       W+4 return the old, old and new counter (passes at both levels, bench
       only). It fails on an RTL copy with a second register in the
       status-select copy. An RTL copy that loads ``read_hold`` on every
       ``clk_core`` edge passes it, since a new selection reaches
       ``status_data`` only on an even edge after W; that miss is listed in
       the testbench's notes.
   * - N5
     - ``DEST_LIMIT`` is written at W and a load allocated in the next cycle
       changes its destination's count at W+1. The port compares that count
       with the old limit, although :doc:`interface` says that a new limit
       applies from the next change of the count. :doc:`interface` and
       :doc:`specification` also still describe one shared transmit bus
       driven to all four ports (``tx_valid``, ``tx_data``, Transmit bus
       handshake, Flow control, S3), and the plan rewrites only the row of
       ``tx_header``.
     - minor
     - Restate the ``DEST_LIMIT``, ``REPLAY_TIMEOUT`` and ``DOWN_LIMIT``
       rules from edge W+1, and rewrite every description of the transmit
       bus as one register for each port, valid with its ``tx_valid``.
     - :doc:`interface`, :doc:`specification` and :doc:`floorplan` were
       changed in commit ead3bea: the three rules from edge W+1 and each
       port's transmit bus as its own register. No testbench run changes
       these limits under a running count, which the testbench lists as not
       covered.

Review of the clock-gating plan
-------------------------------

The rows G1 to G3 come from a review of the changed plan for clock gating in
``link_port`` and ``link_top`` before its RTL was written, worked against
:doc:`specification`, :doc:`interface`, :doc:`partition`, the RTL and the
testbench at commit 66145aa and against the sign-off outputs of ``rel-3``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The ledger's bitmap gets one gate per group of 16 tags, opened by
       ``free_tag[6:4]`` or ``lookup_data_tag[6:4]`` equal to the group. The
       free tag search takes the lowest free tag, and in the workload run of
       ``rel-3`` (the partition's activity) only tags 0 to 4 of a port
       changed, so groups 1 to 7 change only at reset and in the flush
       sweep. A mutant that closes the gate of group 5, or inverts a bit of
       its group compare, loses the allocation of tag 80, which is then
       issued a second time while open. No run that was measured allocates
       tag 80, so the mutant survives in the locked testbench. The other
       runs' tag use was not measured.
     - minor
     - Put the 128 bitmap flops behind one gate, opened by ``alloc_valid``,
       ``lookup_data_valid`` or the sweep's clear at index 135. This removes
       the group decode from the deepest enable in the partition and clocks
       the bitmap twice per allocated load, about 0.1 mW more. If the groups
       are kept, a test outside the testbench must hold at least 65 loads
       open on one port, so that every group is written and cleared.
     - sign-off's design, bench, coverage and mutant checks on the RTL of
       commit aec18e5: pass, mutants 29 of 30 and 19 of 20 caught. Of the 11
       mutants drawn in ``link_ledger`` and at the bitmap gate's enable pin,
       10 were caught and one (``lookup_tag`` never reset) proved
       equivalent. The two survivors are in ``link_status`` (mutant 8,
       counter 4 bit 15 stuck at 0, and mutant 90, counter 2's carry), which
       no run fills. The top's checks on commit 3dc255c, with the partition
       of 3471001: pass, 28 of 30 and 19 of 20, its survivors the
       partition's
   * - G2
     - ``write_index`` and ``read_row`` are 3 bits wide and count modulo 7,
       which fits only a ``DESKEW_DEPTH`` of 8. The RTL accepts depths of 4
       to 16, and :doc:`specification` (Request buffer depth) gives the
       limits for depths up to 12. At a depth of 12 the register file has
       11 rows, rows 8 to 10 cannot be addressed, and a lane skewed by 7 to
       10 words reads a row written in another cycle, so its aligned word
       is wrong after lock.
     - minor
     - Size ``write_index`` and ``read_row`` by ``$clog2(DESKEW_DEPTH - 1)``,
       wrap both at ``DESKEW_DEPTH - 2``, and build the rows and their gates
       in a generate loop over ``DESKEW_DEPTH - 1`` rows.
     - sign-off's bench on the RTL of commit aec18e5 at depth 8, the skew
       run included: pass. The deskew compared cycle by cycle with release
       1.1's at depths 4, 8, 12 and 16: run outside the repository, not in
       the repository. The partition elaborated and synthesized at depths
       4, 12 and 16 with lock at the largest skew: not run
   * - G3
     - The plans add 51 gates in the partition and 39 in the top, with
       groups from 8 flops (``u_pick_gate``, ``u_count_read_gate``,
       ``u_loads_gate``) to 295 flops (a request entry). A gate of 8 flops
       drives them directly, about 0.2 ns behind its clock pin at the slow
       corner, while a 295-flop bank sits behind the gate and two buffer
       levels, about 0.45 ns. ``rel-3`` put gate clock pins among the leaf
       buffers (``u_merge.u_stage_rsp.u_head_gate`` at 2.73 ns in
       ``lt-so-10``), so two such classes differ by about 0.25 ns. The
       partition's skew is already 0.321 ns against its planned 0.3 ns, and
       the core skew of 0.623 ns leaves 77 ps to the 0.7 ns limit of
       :doc:`specification` (``oc-10``), so a new class 0.25 ns early
       cannot be absorbed.
     - serious
     - Drop the six gates of 8 to 15 flops (62 flops, about 0.35 mW at
       rel-3's 5.6 uW per flop), use one gate per status counter with
       ``step != 0 || stepped`` as enable, and give every kept gate at least
       one buffer level behind it. Each plan states the subtree of each
       gate class and the insertion that the tree builds it to.
     - synthesis of commit aec18e5: 44 gates in the partition, the
       smallest serving 16 flops. Flat timing's clock report at the slow and
       fast corners in every mode: core skew 0.529 ns slow and 0.274 ns
       fast, insertion 4.352 ns, ``clk_axi`` 5.038 ns (``oc-11``); the
       partition sign-off's clock check passes (``so-13``, skew 0.185 ns)

Findings on release 1.1
-----------------------

Release 1.1 (commit 049fd0e, run ``rel-3``) was read as an integrator reads a
hand-off, and its ``make signoff`` was repeated from a clean clone. The rows
F1 to F5 are its findings and what release 1.2 (run ``rel-5``) did with them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The workload clocks most registers while they hold. The partition
       draws 29.6 mW, 18.2 mW of it in 6,564 flip-flops; the deskew's 569
       flops move data in every cycle, and the status counters, receive
       framer and credit ledger are clocked while they hold. At the top the
       route table's 1,536 flops take 8.8 mW though only AXI4-Lite writes
       them.
     - serious
     - Gates by the enables that the logic has (:doc:`specification`,
       Clock gating), reviewed before the RTL (G1 to G3): the deskew written
       one row a cycle, the framer's words by position, counters by their
       step, the ledger by its stages, the route table and configuration by
       their write, the stages by their load. The clock trees are built over
       the gates at both levels.
     - sign-off power: link_port 19.18 mW (goal 22.0, ``so-13``),
       link_top 103.68 mW (goal 120.0, ``lt-so-12``); the breakdown
       by unit and class of both releases (``pw-1``, ``pw-2``)
   * - F2
     - ``rx_header`` at ``u_port0`` took 4.136 of its 4.25 ns budget on
       ``rel-3``, though the budget was the worst share of two routes plus
       0.75 ns; ``tx_credit_*`` kept 0.46 ns at ``u_port2``.
     - serious
     - The cause was the top's repair, which stopped at zero slack and left
       the smallest cells on 530 um and 350 um wires on a path that met setup
       by 1.5 ns (:doc:`specification`, Port budgets of the partition). The
       top's repair now holds every north-edge pin to its group's budget less
       0.8 ns after the clock tree and 0.55 ns after routing, and flat timing
       fails a share closer than 0.5 ns to its budget. The budgets are
       unchanged.
     - flat timing's share verdict with its 0.5 ns margin: the closest group
       ``tx_credit_*`` at ``u_port2``, 0.94 of 1.75 ns (0.81 ns inside); ``rx_header`` at ``u_port0`` 2.87 ns (``oc-11``); the bad case fails as it must
   * - F3
     - The kit's extra DRC rules at the top had no verdict: the one run used
       a copy in which the partitions' GDS was not the signed-off one, and it
       ran out of memory beside the release run.
     - minor
     - Run with a copy of the top's configuration setting ``extra_rules``,
       ``--only drc`` and its own folder, in the release build, where the
       partition's passing sign-off on the same GDS makes it a black box.
     - run on the release build of ``rel-5`` (``lt-xdrc-6``), on ``rel-4``
       (``lt-xdrc-5``) and on ``rel-3`` (``lt-xdrc-4``): every deck that ended
       has 0 markers, but the kit's extra deck did not end within the
       session on any of them; open (``runs/release.rst``)
   * - F4
     - ``make signoff`` took 98 minutes on a clean clone, where the README
       said 45.
     - minor
     - The README gives the measured times of each release run and the
       range.
     - ``rel-3`` 45 minutes, ``rel-5`` 45 minutes
   * - F5
     - The testbench's status read case passes an RTL copy that loads
       ``read_hold`` at every core edge.
     - minor
     - None in release 1.2: the testbench is locked for it. The case stays
       listed.
     - not covered

Findings on releases 1.3 and 1.3.1
-----------------------------------

Releases 1.3 (commit 0d1cacb, run ``rel-11``) and 1.3.1 (commit 8b3dfe4, run
``rel-13``) were read with their records and layout pictures. The rows J1 to
J5 are its findings and what the groundwork of release 1.4 did with them. The
covering runs are the 150 MHz routed trials of ``runs/speed_grade_trial.rst``
(``t150-1`` to ``t150-7``), release 1.3.1's build and the records named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Core skew was 0.682 ns of 0.7 ns, with the top's registers 0.30 ns
       before the partitions' at the slow corner. The partitions' clock pins
       were aimed after the tree at the tree stage's estimate of the top's
       mean arrival, which read 4.062 ns against 3.587 ns on the global
       routes of the same layout, and the lane split then moved them later.
     - serious
     - The pins are aimed level with the top's registers, on the tree
       stage's estimate less its measured error (0.47 ns), and aimed again
       after global routing on the global routes with their measured bias
       against sign-off's extraction (0.10 ns); the lane split stays within
       0.06 ns of that aim, the buffer at the pin is of drive 4 or more, and
       the divider register is aimed 0.15 ns early instead of 0.35 ns
       (:doc:`floorplan`, Clock tree).
     - ``t150-7`` at 44313c4, flat clock report at the slow corner: every
       partition's registers within 0.018 ns of the top's (3.580 ns), core
       skew 0.487 ns, insertion 3.840 ns to the core domain and 4.937 ns to
       the ``clk_axi`` registers (release 1.3.1: +0.30 ns and 0.682 ns);
       ``t150-1`` to ``t150-3`` found the divider's aim, the lane split's
       step and the drive-2 buffer (``runs/speed_grade_trial.rst``). On
       release 1.4's layout (``rel-14``, ``oc-16``) ``u_port3`` comes
       0.121 ns and ``u_port0`` 0.096 ns after the top's registers, so the
       0.1 ns aimed at is missed at ``u_port3``; core skew is 0.460 ns
   * - J2
     - The top's post-route repair held the fabric outputs' hold 0.20 ns
       above what the constraints ask, since flat timing read them 0.155 ns
       worse than the top's own session: the two count the port budgets from
       different mean arrivals, 0.30 ns apart.
     - serious
     - With J1 the means agree, and the extra margin is gone from the repair
       (``flow/scripts/top_eco.tcl``). Flat timing prints the die ports'
       slack by group, so that the two can be set side by side. The top's
       session and flat timing agree on the fabric outputs' hold within
       0.05 ns.
     - ``t150-7``: the worst fabric output's hold at the fast corner in
       ``func150`` is 0.177 ns in the top's sign-off and 0.139 ns in flat
       timing; hold buffers 4.42% of the partition's cell area and 4.19% of
       the top's (4.30% and 6.02% at release 1.3.1; 4.47% and 3.70% at
       release 1.4, ``oc-16``)
   * - J3
     - Sign-off's frozen check at the top counted one cell added in release
       1.3.1, although both layouts hold the same 498,549 instances.
     - minor
     - The cell is the open tie-high of the metal revision's bit 0
       (``u_axi_regs.g_metal_revision[0].u_bit.u_tie_high``), which stood in
       the base layers on no net and was connected by the patch. The figure
       counts a base-layer cell that gains its first connection as added;
       the check's items and verdict are right. ``scripts/compare_layouts.py``
       compares the layouts name by name and gives the check's figures at
       both levels.
     - ``runs/release.rst`` (Frozen check at the top: the added cell), on
       ``rel-13``'s build
   * - J4
     - The metal patch stage repaired no timing: the top's patch loaded the
       credit pool comparator's net and missed flat setup by 0.20 ns, found
       only by a release attempt (``rel-10``).
     - minor
     - The patch stage stops before detailed routing where a path through a
       touched net misses setup or hold by less than 0.1 ns, or a touched
       pin comes within 15% of its slew or capacitance limit, at both
       corners in every functional mode, flat over both levels, with the
       touched nets estimated from their global routes and the others
       extracted (``flow/scripts/metal_timing.tcl``).
     - ``runs/metal_timing.rst``: release 1.3.1's patches pass (top setup
       +0.478 ns, partition +0.903 ns); rel-10's patch stops at -0.112 ns
       (``make metal-timing-case``), which is -0.200 ns once routed and
       extracted
   * - J5
     - The top's lane row had its farthest cell 314.7 um from a spare
       cluster, against the plan's 250 um, after two placements.
     - minor
     - A third placement, on release 1.3.1's layout, with clusters in the
       channels between the partitions and with fields on and inside the
       pin bands' ends. No legal position takes a whole cluster within
       250 um, since the row's gaps hold no spare flip-flop and its supply
       strap fills the space above it; the release's clusters stay.
     - ``runs/spares_lane_row.rst`` (``lt-spare-1`` to ``lt-spare-7``): best
       whole-cluster reach about 312 um, 314.7 um kept; listed in the README

Review of the 150 MHz speed-grade plan
--------------------------------------

The plan's section on the 150 MHz grade was worked through by reading, with
the requirements and the locked limits of mode ``func150``. The rows K1 to K6
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The 133 MHz budget rule (the top's worst share plus 0.75 ns, rounded
       up) at 150 MHz leaves ``status_data`` at ``u_port3`` 6.00 ns of budget
       and the partition 0.442 ns, less than a scan flip-flop's
       clock-to-output with the port buffer, and ``rx_pending_*`` 0.942 ns.
     - serious
     - Each north-edge group's budget is a split of 6.442 ns into the top's
       measured share, a margin and the partition's side, listed in
       :doc:`specification` (Port budgets of the partition). The read hold
       register has a placement region in the middle of the north strip
       (:doc:`floorplan`, Top placement regions), which takes
       ``status_data``'s share at ``u_port3`` from 5.20 ns to 3.69 ns.
     - the partition's sign-off on ``t150-7`` in ``func150`` (setup
       +0.410 ns, output setup +0.452 ns at ``rx_pending_req``) and flat
       timing's share verdict in ``func`` and ``func150`` (every group at
       least 0.625 ns inside its budget, ``status_data`` at most 3.917 ns of
       5.00 ns)
   * - K2
     - With budgets set per mode, closing ``func150`` does not close
       ``func``: ``rx_grant_*`` would fall from 5.00 to 3.00 ns, so a 3.0 ns
       path passes ``func150`` by 0.44 ns and fails ``func`` by 0.725 ns.
     - serious
     - One set of partition budgets in nanoseconds for both functional
       modes, in both constraint files and in the sign-off configuration
       (``modes = ["func", "func150"]``); the partition's side is 0.833 ns
       longer in ``func`` in every group.
     - the partition's sign-off on ``t150-7``, one layout: setup +1.243 ns
       in ``func`` and +0.410 ns in ``func150``
   * - K3
     - The script that read the partition's budgets kept the entries whose
       modes held ``func``, so at ``func150`` the top's repair and the share
       verdict would have used ``func``'s figures.
     - minor
     - Every reader takes the mode: the budget script's ``port_budgets``,
       the top's repair (the mode of its constraints), flat timing and the
       integration tables. The share verdict runs in ``func`` and
       ``func150``.
     - ``make flat-timing-case``: the share case fails in ``func`` and in
       ``func150``. Since the two modes share one set of budgets, the case
       cannot show which mode's entries were read; that rests on the code
       and on the mode that the report names
   * - K4
     - 45% of 13.334 ns is 6.0003 ns and 50% of 6.667 ns is 3.3335 ns; an
       SDC that types 6.0 or 3.333 falls below the locked share.
     - minor
     - The top's ``func150`` constraints compute every port delay from the
       period.
     - sign-off's ``sdc`` check with ``func150`` at both levels, 38 of 38
       items, in CI's early sign-off (``ci-10``) and in the trial's
       sign-off
   * - K5
     - The lane rule ignored the offset between the levels' mean clock
       arrivals (0.30 ns), and no check judged the lane row's share.
     - minor
     - The lane budgets hold the die share, the row and the offset
       (:doc:`specification`, Port budgets of the partition). Flat timing
       judges every lane bit against its allowance, the partition's lane
       budget less the die port's delay of the mode, plus the offset for
       inputs and less it for outputs, in ``func`` and ``func150``.
     - flat timing's lane-row verdict on ``t150-7``: 0.363 ns left in
       ``func`` and 0.696 ns in ``func150``, offsets +0.000 to +0.018 ns;
       its bad case fails in ``func150`` (``make flat-timing-case``)
   * - K6
     - The frozen partition outline and the 52.0 +/- 0.5% window leave about
       8,000 um2 for cells that synthesis at 6.667 ns and duplication add.
     - minor
     - An area budget (:doc:`specification`, Area for the 150 MHz grade):
       added cells are paid by area recovered in the same layout, and the
       utilization is stated with every layout.
     - ``runs/speed_grade_trial.rst`` (Area): 52.14% at the floorplan on
       ``t150-7``, 5,556 um2 left in the window; 56.34% routed

Findings on release 1.4
-----------------------

This section is the review of the request queues that commit 08d2070 added to
the dispatch after release 1.4. It was worked from the requirements and from
the plan as :doc:`specification` (Structure, Flow control, Sustained rate,
Gates of the top, case S3) and :doc:`interface` (Top ports, Requests that
meet) give it at commit a7e5c08, and from the RTL of the dispatch, the port
stages, the credit pool and the partition's transmit queue. Row Q1 is the
finding that led to the change, found with the sustained workload over varied
link starts. Rows Q2 to Q6 are the review's findings.

The review ran the bench of commit a7e5c08 in Verilator on that RTL and on the
RTL of release 1.4 (34e004b, unchanged up to 08d2070), from copies of the
bench outside the repository that add the cases of the rows and a probe of the
queues and that enable the RTL's assertions. It reproduced the ranges and
means of ``doc-15-2`` and ``doc-15-3`` over seeds 1 to 1000, and sign-off's
design, bench, coverage and mutant checks pass on the RTL of a7e5c08. None of
these runs is in the run list. No layout, gate-level run, equivalence check,
scan shift or power run of the change was made.

No fault was found in the order of requests for one port (a copy of the RTL in
which the lookup stage's beat overtakes a queued one fails 11 of the 12 runs
of the list on the far ends' order check), the bounds of the transmit credits
and queue counts (assertions on in 1,072 runs), a core reset, a link leaving
up, error responses and dropped stores for invalid routes and route writes,
each met with beats queued in the runs ``core_reset``, ``restart``,
``dead_link``, ``routes`` and ``axi_reset``, starvation at the grant (each
port's two credits bound what it can take), case S3 as now stated, the
response input stage (no response waited for its credit in 2,500 runs of the
sustained workload over varied far-end starts, lane latency and skew and
answer times, nor in 360 with ports linked to each other), the stock of four
requests per port beyond the lookup stage, the 2,360 flops of the eight new
gates, and the top's power, estimated at about 2 mW more from the queues' 0.11
loads per cycle and port in the ``workload`` run and the port stages' 0.6 mW
for 304 flops loaded every 8 cycles in ``pw-2``, within the goal of 120 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The sustained workload over varied link starts: beats offered to the
       ports in turn, with the links up at varied cycles. A port whose far
       end's loads arrive with its own requests sends its responses first and
       falls a few slots behind, with both of its credits for requests taken.
       Its next request waits in the lookup stage and holds up the single
       dispatch path, so another port's transmit queue runs dry and that port
       sends a control frame in a slot for which it holds link credits. On
       some starts the slowest port falls below one frame per 8 cycles.
     - serious
     - A request queue of two entries per port behind the lookup stage
       (commit 08d2070). A request for a port without a transmit credit
       moves into its queue, the grant takes the ports round robin, and only
       a beat for a port whose queue is full holds up the others
       (:doc:`specification`, Flow control).
     - the starts case (``+test=random_order +starts``): fails on the RTL
       of 845b34a in 21 of 21 seeded runs (``tb-15-1``) and passes on the
       RTL with the queues (``tb-15-2``)
   * - Q2
     - :doc:`specification` (Sustained rate) names ``+test=workload_starts``
       as the run that checks the rate over many link starts. The bench has
       no such run and ends it with "unknown test workload_starts" and BENCH
       FAIL. No run of the default list fails without the queues either: the
       RTL of release 1.4, the same as that of 08d2070's parent, passes all
       twelve (``doc-14-1`` and the bench of ``lt-so-19``), so a change that
       took the queues out again would pass CI and sign-off. Two cases show
       the fault that the run must catch. With each far end's first slot held
       back by 0 to 300 cycles at random, the slowest port sends a new frame
       every 8.20 to 8.33 cycles on 9 of seeds 1 to 300 (10, 18, 88, 118,
       139, 168, 230, 264 and 269) on the release RTL and every 8.00 cycles
       on all 300 at a7e5c08, over 2,000 cycles after 400. With ports 0 and 1
       and ports 2 and 3 linked to each other and the lanes at their limits,
       every port of the release RTL sends a new frame every 8.40 cycles over
       4,000 cycles after 1,500, and every port of a7e5c08 every 8.00.
     - serious
     - The starts case (commit d18b404) runs 80 starts from power-on with
       the far ends' first init held 0 to 255 cycles and the first kinds and
       the port served first drawn at random, and judges every port in both
       directions. It runs after ``+test=random_order`` in the default run
       list, since sign-off takes at most 12 runs, and :doc:`specification`
       names it. The linked-port case was not added.
     - ``tb-15-1`` (fails on 845b34a, 2 to 12 of 80 starts slow),
       ``tb-15-2`` (passes on the RTL with the queues)
   * - Q3
     - :doc:`interface` (Top ports), :doc:`integration` (Fabric duties) and
       row D4 give the bench's bound on the random-order figure as 10.50, but
       ``+test=random_order`` still bounds it at 11.75. The release RTL,
       without the queues, reaches 11.58 over seeds 1 to 1000 (``doc-14-2``)
       and 11.19 at seed 148, and passes, so the bench would pass the RTL
       with the queues taken out again.
     - minor
     - The bench's bound is 11.00, the worst figure of the gate-level
       runs' reseeding of 1 to 3000 (10.89, ``tb-15-3``) rounded up to a
       quarter cycle. A bound of 10.50 from seeds 1 to 1000 would fail six
       seeds of 6,000 on the RTL with the queues. The bound alone does not
       catch the queues taken out again at sign-off's seeds (release 1.4's
       RTL gave 10.84, 10.28 and 10.54 at seeds 1 to 3); the starts case
       does.
     - ``+test=random_order`` in the default run list (``tb-15-2``)
   * - Q4
     - The far ends draw the kind of each frame at random, half of them
       loads, answer each load in 6 cycles and start at varied cycles, and
       the local fabric works as :doc:`specification` (Sustained rate) gives
       it, with the lanes at their limits. A port whose far end sends more
       loads sends more responses and falls more than two requests behind,
       its queue fills, and the lookup stage holds up the other ports again.
       Over 2,000 cycles after 400 the slowest port sends a new frame every
       8.33 to 9.40 cycles over seeds 1 to 100 (8.93 to 10.28 on the release
       RTL). Sustained rate puts no condition on the far ends' traffic, and
       its known limits cover kinds drawn at random in both directions only.
     - minor
     - None in the design: the local fabric's order fixes each port's share
       of the requests, so no finite queue absorbs a far end that keeps
       sending more loads. :doc:`specification` (Sustained rate) states that
       the far ends alternate loads and stores too, and lists kinds drawn at
       random among the known limits with the bench's figure.
     - ``+test=workload``, second phase (kinds drawn at random in both
       directions): 8.37 to 9.86 cycles over seeds 1 to 1000 (``doc-15-3``),
       reported and not bounded
   * - Q5
     - Not shown to fail, since no layout of the change exists. Synthesis of
       the top at 6.667 ns at the slow corner, with the clock uncertainty and
       derate of ``func150`` and the synthesis estimate of wires and clock
       tree, before and after the change: 22,307 cells and 7,703 registers
       become 28,457 and 10,073, and the cell area grows from 507,625 to
       657,297 um2 (29.5%), inside the ceiling of 45,000 cells. The worst
       path into the credit pool's count now starts at a queue count and
       passes the lookup stage's advance, with +0.04 ns against +1.18 ns
       before. The queue entries' inputs have +0.58 ns, the lookup stage's
       gate enable +1.22 ns (+3.02 ns before) and the port stages' transmit
       registers +0.89 ns (+0.94 ns before). On ``t150-7`` the pool's count
       was already within 0.7 ns (+0.247 ns from ``fab_out_rsp_ready``), and
       the transmit registers were the top's worst endpoints (+0.172 ns).
     - minor
     - None in the design. The layout with the queues meets ``func150``:
       flat setup +0.136 ns at the slow corner, the design's worst path,
       from ``u_dispatch.queue_count[4]`` through the grant and the beat
       multiplexer to ``u_stage0.tx_header[12]`` (27 cells). The pool's
       count keeps +0.328 ns, its worst path from ``fab_out_rsp_ready``, and
       the lookup stage's gate +0.723 ns from a queue count.
     - flat timing of ``rel-15`` (``oc-17``); path classes of the same
       layout in ``tq-4``
   * - Q6
     - :doc:`interface` (Requests that meet, transmit registers) states that
       requests are granted round robin over the ports, but no run checks it.
       A copy of the RTL whose grant always starts its search at port 0
       passes all twelve runs of the default list, with a random-order figure
       of 9.53 against 9.62. Every port is still served, since its two
       credits bound what it can take, so the copy differs from the design
       only in which port goes first.
     - minor
     - :doc:`interface` states the order of requests across ports as free.
       The round robin stays in :doc:`specification` as a description of the
       dispatch; no run checks it.
     - none
