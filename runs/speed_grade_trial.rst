150 MHz trial
=============

Release 1.4 is the 150 MHz grade of the block on new base layers. Before its
RTL changes for speed, both levels of the head's RTL (release 1.3.1's
function with ``REVISION`` at base 0x14 and metal 0) were taken through
detailed routing and the top's two post-route repairs with the layout flow
driven by mode ``func150`` (6.667 ns), and timed flat across both levels at
the slow and fast corners in all four modes. Seven trials ran, each one
``make signoff`` in a clean clone with an empty build folder. The first three
found faults in the clock plan, each fixed before the next; ``t150-4`` met
every clock figure and failed only the top's electrical check at two port
buffers; ``t150-5`` and ``t150-6`` tried a placement region for them and were
undone; ``t150-7`` at commit 44313c4, ``t150-4``'s flow with the port buffers
sized in the top's repair, is the trial that this record reports.

The flat figures come from the project's own checks on each trial's build,
run on sign-off's extraction of the final top (``signoff run ... --only
parasitics``) and of the partition (the views' extraction of the same
layout)::

  make -f scripts/checks.mk flat-timing clock-report path-classes hold-buffers \
    CHECKS_BUILD=DIR PORT_BUILD=... TOP_DATABASE=.../link_top/eco/eco/final.odb ...

.. figure:: ../doc/images/link_top_t150.png

   The top of ``t150-7``: the read hold register's region (dark grey) in the
   middle of the north strip above the pair merges, the stage bands over the
   partitions, the top's clock tree (magenta) and the trunk and spine
   (yellow).

Results
-------

``t150-7``, flat timing and clock report at the slow corner unless named::

  flat timing slow func      setup_wns_ns 0.663, hold_wns_ns 0.303, lane_row_left_ns 0.363  PASS
  flat timing slow func150   setup_wns_ns 0.172, hold_wns_ns 0.303, lane_row_left_ns 0.696  PASS
  flat timing slow shift     setup_wns_ns 1.812, hold_wns_ns 0.303  PASS
  flat timing fast func150   setup_wns_ns 1.905, hold_wns_ns 0.100  PASS
  clock report slow func150  clock_insertion_ns 3.840, clock_skew_ns 0.487, clock_axi_offset_ns 1.353  PASS
  hold buffers link_port     hold_buffer_area_pct 4.42  PASS
  hold buffers link_top      hold_buffer_area_pct 4.19  PASS

Setup at ``func150`` and the slow corner, by level:

=============================== ============ ==========================================
level                           setup (ns)   source
=============================== ============ ==========================================
partition alone                 +0.410       sign-off of the trial's partition (``so-19``)
top alone, partitions as views  +0.171       sign-off of the trial's top (``lt-so-18``)
flat, both levels               +0.172       own checks, ``t150-7``
=============================== ============ ==========================================

Every mode and corner meets setup and hold flat. The 150 MHz grade therefore
needs no extra cycle at any port or register: the worst path keeps 0.172 ns,
and every class below closes inside its existing stages. The margin is thin
and moved between -0.658 and +0.190 ns over the trials, so the next job's
changes below are for margin, not to mend a miss.

The clock figures of the four trials, slow corner, flat (mean of early and
late arrival):

========================= ======== ======== ======== ======== ======== ========
figure                    t150-1   t150-2   t150-3   t150-4   t150-6   t150-7
========================= ======== ======== ======== ======== ======== ========
commit                    1b2f4a8  e8fe00f  d83c612  615749a  3b70d46  44313c4
flat setup, func150       +0.190   +0.001   +0.100   +0.023   -0.658   +0.172
flat setup, func          +0.607   +0.417   +0.517   +0.674   +0.175   +0.663
flat hold, fast           +0.076   +0.102   +0.102   +0.100   +0.094   +0.100
core skew                 0.603    0.489    0.492    0.487    0.353    0.487
core insertion            3.900    3.855    3.848    3.840    3.963    3.840
``clk_axi`` insertion     4.769    4.933    4.936    4.924    4.819    4.937
top registers' mean       3.618    3.601    3.588    3.580    3.811    3.580
``u_port0`` after the top +0.020   +0.101   -0.005   +0.002   +0.054   +0.002
``u_port1`` after the top -0.003   -0.005   -0.002   +0.003   +0.026   +0.003
``u_port2`` after the top +0.005   -0.008   -0.004   +0.000   +0.026   +0.000
``u_port3`` after the top +0.023   +0.112   +0.116   +0.018   +0.056   +0.018
========================= ======== ======== ======== ======== ======== ========

Release 1.3.1 (``rel-13``) had a core skew of 0.682 ns, the top's registers
at 3.592 ns and the partitions' at 3.887 to 3.893 ns, +0.30 ns after them.

- ``t150-1`` (ccaa473, resumed at 1b2f4a8): timing-driven placement at
  6.667 ns buffered the divider register's output, and the tree stage
  stopped at the clock mux; the buffer is now taken out first. Once routed,
  the levels stood within 0.023 ns, but the divider register, aimed 0.25 ns
  early, came 0.32 ns early, the earliest core sink, and the core skew was
  0.603 ns. Its aim is now 0.15 ns.
- ``t150-2``: skew 0.489 ns, but the lane split after global routing added
  a buffer of about 0.1 ns at ``u_port0``, past its 0.08 ns window, and
  ``u_port3``'s registers came 0.112 ns after the top's. A pin that the split
  takes more than 0.06 ns from its aim is now aimed again.
- ``t150-3``: ``u_port3`` again 0.116 ns late. The fine step had sized the
  buffer at its pin to drive 2, whose delay the global routes read 0.12 ns
  low; the other pins, on drive 8, stayed within 0.005 ns. The fine step now
  takes drives 4, 8 and 16.
- ``t150-4``: every partition within 0.018 ns of the top's registers, and
  every clock figure met. The top's sign-off failed its electrical check at
  the port buffers of ``axi_rdata[27]`` and ``[30]`` (below).
- ``t150-5`` (f787eca): a placement region for the AXI4-Lite channel's
  output registers beside their pins drew the divider register from 1,248 to
  387 um, the divider's tap took the latest tree net across the strip, and
  the tree stage stopped with the register 0.50 ns after its aim.
- ``t150-6`` (3b70d46): with the tap weighing its wire, the clocks were
  sound (skew 0.353 ns), but flat setup at ``func150`` fell to -0.658 ns at
  ``read_hold``, whose read address now stood at the west end with the
  channel. The region and the tap's change were reverted (1b002a2, f1fbf72).
- ``t150-7`` (44313c4): ``t150-4``'s flow, identical up to the top's
  post-route repair, which now sizes 35 port buffers that stand more than
  1,000 um from their pins to drive 4 (the 32 of ``axi_rdata`` and three
  fabric outputs).

The aim's two corrections were fitted on release 1.3's layout with
``scripts/clock_estimates.tcl`` (the top's mean arrival read 4.062 ns on
placement parasitics after the tree, 3.587 ns on the global routes; the
partitions' lag +0.37 ns on the global routes and +0.27 ns on sign-off's
extraction). On ``t150-1`` the global routes read the partitions' lag as
+0.09 to +0.13 ns against the 0.10 ns aimed, and routed it was -0.003 to
+0.023 ns.

Fabric outputs' hold
--------------------

With the levels aligned, the top's post-route repair no longer holds the
fabric outputs 0.20 ns above the constraints. At the fast corner in
``func150`` on ``t150-7``, the worst fabric output (``fab_out_rsp_data[51]``)
keeps 0.177 ns of hold in the top's own session on the final layout and
sign-off's parasitics (``scripts/top_session_ports.tcl``, the tool and the
session of the top's repair) and 0.139 ns in flat timing, a difference of
0.038 ns, inside the 0.05 ns stated as the tolerance (0.155 ns at release
1.3's trial), as on ``t150-4``. Sign-off's own timing of the top read
0.252 ns at the same pin on both trials. Hold buffers take 4.42% of the partition's cell area and 4.19% of the
top's (4.30% and 6.02% at release 1.3.1).

Sign-off of the trial
---------------------

Both levels of ``t150-7`` went through ``make signoff`` with the head's
configurations and its pending list. The partition (``so-19``) ended SIGNOFF
OPEN: 29 checks pass, among them slack in all four modes (``func150`` setup
+0.410 ns, ``func`` +1.243 ns), and only ``record`` is open, whose figures
were recorded at release 1.3.1 before mode ``func150`` (timed endpoints
61,004 against 45,757, exceptions 8 against 6, power 19.52 against
19.10 mW). The top (``lt-so-18``) ended SIGNOFF OPEN: 29 checks pass, among
them slack in all four modes (``func150`` setup +0.171 ns, ``func``
+0.707 ns, hold +0.100 ns), electrical, clocks, sdc, drc and lvs; ``record``
is open likewise (timed endpoints 79,388 against 59,563, exceptions 8 against
6) and ``levels`` with it, since the partition's report is OPEN::

  SIGNOFF OPEN link_port (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN link_top (not signed off): 29 passed; open: levels, record; not applicable: frozen, rebuilt, faults

On ``t150-4`` the top's sign-off (``lt-so-17``, run by hand, since the
partition's failing record stopped ``make signoff`` before the pending list
held it) also failed ``electrical``::

  fail capacitance/func150/slow_1p08V_125C: 2 pins over; worst output7398/X 327.9 fF (at most 300), output7402/X 316 fF (at most 300)

The two pins are the port buffers of ``axi_rdata[27]`` and ``[30]``, of
drive 1 and 2, placed 1,180 to 1,230 um east of their pins beside the
``rdata`` registers. A placement region for the channel's output registers
(``t150-5``, ``t150-6``) moved the clock divider and the read address with
them and was undone. The top's post-route repair now sizes every output port
buffer of drive 1 or 2 that stands more than 1,000 um from its pin to drive 4
before it repairs, and ``t150-7`` passes the check.

Path classes
------------

``make path-classes`` wrote the worst setup path to each of 1,000 endpoints
at ``func150`` and the slow corner on ``t150-7``; the classes below hold every
path with less than 0.7 ns of slack. Cells counts the cell arcs after the startpoint,
and the delays are those arcs and the wires between them.

.. list-table::
   :header-rows: 1
   :widths: 8 22 5 6 10 8 41

   * - level
     - start and end
     - paths
     - cells
     - cell / wire (ns)
     - slack (ns)
     - fix in the next job, expected gain
   * - top
     - ``u_dispatch.credit_rsp`` to every port stage's ``tx_data`` and
       ``tx_header``
     - 58
     - 14 to 16
     - 4.77 / 0.10
     - +0.172
     - Restructuring and register duplication: a flag per port holding
       ``credit_rsp != 0``, loaded from the counter's next value in the same
       cycle, so that the send decision reads one flop instead of a 2-bit
       compare through the port select, and the beat select duplicated for
       each port stage in its region. About 0.8 ns.
   * - top
     - ``u_dispatch.b_valid`` to ``route_drops``, its 32-bit count
     - 10
     - 22
     - 5.02 / 0.02
     - +0.274
     - Restructuring inside the stage: the count's increment with a
       carry-lookahead adder in place of the ripple that synthesis gave, with
       the same register and cycle. About 1.5 ns.
   * - top
     - die port ``fab_out_rsp_ready`` to ``u_credit_pool.used`` and to the
       response stage's clock-gate enables
     - 19
     - 6 to 15
     - 2.25 / 0.07
     - +0.247
     - Restructuring: the pool count's next value computed for both values
       of the ready and selected by it last, and the gate enables decoded
       ahead of the ready. The port's 50% budget is locked. About 1.0 ns.
   * - top
     - ``u_axi_regs.read_address`` (``clk_axi``) to ``read_hold``
       (``clk_core``)
     - 27
     - 17
     - 3.83 / 0.07
     - +0.248
     - Clock: ``clk_axi``'s registers come 1.35 ns after the core domain's
       mean, and these paths lose that. A shorter ``clk_axi`` tree and the
       divider tap taken earlier in the top's tree, within the skew window.
       About 0.4 ns. Then restructuring of the read multiplexer, the address
       decoded once per read into a one-hot select held with the address.
   * - top
     - die port ``rst_core_n`` to the reset synchronizer
     - 2
     - 16
     - 2.31 / 0.06
     - +0.290
     - Placement: the synchronizer next to the reset pin, with a buffer
       tree of its own. About 0.5 ns.
   * - top
     - ``u_axi_regs.write_address`` (``clk_axi``) to the port stages'
       ``config_load``
     - 2
     - 6
     - 3.25 / 0.31
     - +0.379
     - Clock, as for the read address. About 0.4 ns.
   * - partition
     - replay SRAMs' read data to ``read_data``
     - 256
     - 0
     - SRAM access
     - +0.580
     - None: the macros' access time, with their clock pins at the tree's
       early side. Kept.
   * - partition
     - ``u_tx_framer.word_index`` to ``crc``
     - 4
     - 16
     - 5.03 / 0.03
     - +0.631
     - Restructuring: the CRC step's word-position masks taken from a
       register loaded with ``word_index``. About 1.0 ns.
   * - top
     - pair merge's ``pair_valid`` to the response stage's head
     - 2
     - 9
     - 4.57 / 0.13
     - +0.663
     - Placement region for the response stage beside the pair merges.
       About 0.3 ns.

No path needs an extra cycle: the worst of each class meets 6.667 ns at the
slow corner in flat timing with sign-off's parasitics.

Area
----

The partition's outline is frozen at 469 rows, and its floorplan check holds
the utilization at 52.0 +/- 0.5%, so the core of 1,542,779 um2 leaves about
7,700 um2 above release 1.3.1's netlist. The trial's synthesis at 6.667 ns
took 1,760 um2 of it (804,433 against 802,673 um2 of cells and macros, 17,025
cells against 16,868), which leaves 5,556 um2 (0.36%) at the floorplan for the
speed work. Routed, the partition holds 56.34% (55.90% at release 1.3.1),
of it 27,737 um2 of hold buffers and 12,247 um2 of spare clusters (0.79%;
55.55% without them). Area for added cells comes from the hold buffers and
from downsizing off the critical paths in the same layout. The classes'
planned changes add a few dozen flip-flops and a wider adder, mostly at the
top, which has no window; in the partition only the CRC step's mask register
(under 1,000 um2) is planned. The top of ``t150-7`` holds 78.51% with the
partitions as macros (78.64% at release 1.3.1), of it 782,547 um2 of its own
cells, 32,761 um2 of them hold buffers (47,833 um2 at release 1.3.1, before
the fabric outputs lost their extra margin).

Not run or not checked
----------------------

- On ``t150-1`` to ``t150-6`` the own checks and the power reports of
  ``make signoff`` did not run, since the partition's failing record stopped
  them; flat timing, the clock report and the hold buffers ran by hand as
  above on each. On ``t150-7`` the own checks passed (``oc-15``), but the
  power reports stopped at the idle power bench, which still read the
  testbench's 30 ns reset figure that the bench had replaced by a cycle
  count. With that fixed (416cba5) the power reports ran by hand on the same
  build (``mp-8``, ``pw-5``): idle 7.77 and 35.18 mW, shift 21.73 and
  118.38 mW, the static drop at shift power 0.0275% and 0.0965% of the worst
  rail at the partition and the top. ``make signoff`` at a09b096 (``t150-8``)
  then rebuilt the same layouts (the top's final DEF equal to ``t150-7``'s)
  and ended with exit 0 in 49 minutes: SIGNOFF OPEN at both levels with only
  the record open, own checks passing and the power reports written.
- Power at 150 MHz was not reported; the sign-off's power figure is the
  workload at 133 MHz (19.52 and 104.37 mW).
