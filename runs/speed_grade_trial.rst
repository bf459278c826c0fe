150 MHz trial
=============

Release 1.4 is the 150 MHz grade of the block on new base layers. Before its
RTL changes for speed, both levels of the head's RTL (release 1.3.1's
function with ``REVISION`` at base 0x14 and metal 0) were taken through
detailed routing and the top's two post-route repairs with the layout flow
driven by mode ``func150`` (6.667 ns), and timed flat across both levels at
the slow and fast corners in all four modes. Four trials ran, each one
``make signoff`` in a clean clone with an empty build folder. The first three
found faults in the clock plan, each fixed before the next; ``t150-4`` at
commit 615749a is the trial that this record reports.

The flat figures come from the project's own checks on each trial's build,
run on sign-off's extraction of the final top (``signoff run ... --only
parasitics``) and of the partition (the views' extraction of the same
layout)::

  make -f scripts/checks.mk flat-timing clock-report path-classes hold-buffers \
    CHECKS_BUILD=DIR PORT_BUILD=... TOP_DATABASE=.../link_top/eco/eco/final.odb ...

.. figure:: ../doc/images/link_top_t150.png

   The top of ``t150-4``: the read hold register's region (dark grey) in the
   middle of the north strip above the pair merges, the stage bands over the
   partitions, the top's clock tree (magenta) and the trunk and spine
   (yellow).

Results
-------

``t150-4``, flat timing and clock report at the slow corner unless named::

  flat timing slow func      setup_wns_ns 0.674, hold_wns_ns 0.303, lane_row_left_ns 0.363  PASS
  flat timing slow func150   setup_wns_ns 0.023, hold_wns_ns 0.303, lane_row_left_ns 0.696  PASS
  flat timing slow shift     setup_wns_ns 1.759, hold_wns_ns 0.303  PASS
  flat timing fast func150   setup_wns_ns 1.906, hold_wns_ns 0.100  PASS
  clock report slow func150  clock_insertion_ns 3.840, clock_skew_ns 0.487, clock_axi_offset_ns 1.340  PASS
  hold buffers link_port     hold_buffer_area_pct 4.42  PASS
  hold buffers link_top      hold_buffer_area_pct 4.19  PASS

Setup at ``func150`` and the slow corner, by level:

=============================== ============ ==========================================
level                           setup (ns)   source
=============================== ============ ==========================================
partition alone                 +0.410       sign-off of the trial's partition (``so-18``)
top alone, partitions as views  +0.022       sign-off of the trial's top (``lt-so-17``)
flat, both levels               +0.023       own checks, ``t150-4``
=============================== ============ ==========================================

Every mode and corner meets setup and hold flat. The 150 MHz grade therefore
needs no extra cycle at any port or register: the worst path keeps 0.023 ns,
and every class below closes inside its existing stages. The margin is thin,
and the next job's changes below are for margin, not to mend a miss.

The clock figures of the four trials, slow corner, flat (mean of early and
late arrival):

========================= ========== ========== ========== ==========
figure                    t150-1     t150-2     t150-3     t150-4
========================= ========== ========== ========== ==========
commit                    1b2f4a8    e8fe00f    d83c612    615749a
flat setup, func150       +0.190     +0.001     +0.100     +0.023
flat setup, func          +0.607     +0.417     +0.517     +0.674
flat hold, fast           +0.076     +0.102     +0.102     +0.100
core skew                 0.603      0.489      0.492      0.487
core insertion            3.900      3.855      3.848      3.840
``clk_axi`` insertion     4.769      4.933      4.936      4.924
top registers' mean       3.618      3.601      3.588      3.580
``u_port0`` after the top +0.020     +0.101     -0.005     +0.002
``u_port1`` after the top -0.003     -0.005     -0.002     +0.003
``u_port2`` after the top +0.005     -0.008     -0.004     +0.000
``u_port3`` after the top +0.023     +0.112     +0.116     +0.018
========================= ========== ========== ========== ==========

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
- ``t150-4``: every partition within 0.018 ns of the top's registers.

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
``func150`` on ``t150-4``, the worst fabric output (``fab_out_rsp_data[51]``)
keeps 0.177 ns of hold in the top's own session on the final layout and
sign-off's parasitics (``scripts/top_session_ports.tcl``, the tool and the
session of the top's repair) and 0.139 ns in flat timing, a difference of
0.038 ns, inside the 0.05 ns stated as the tolerance (0.155 ns at release
1.3's trial). Sign-off's own timing of the top reads 0.252 ns at the same
pin. Hold buffers take 4.42% of the partition's cell area and 4.19% of the
top's (4.30% and 6.02% at release 1.3.1).

Sign-off of the trial
---------------------

Both levels of ``t150-4`` went through ``signoff run`` with the head's
configurations. The partition (``so-18``) passed 29 checks and failed only
``record``, whose figures were recorded at release 1.3.1 before mode
``func150``. ``make signoff`` stops the top there, so the top's sign-off was
run by hand on the same build (``lt-so-17``): 28 checks pass, among them
slack in all four modes (``func150`` setup +0.022 ns, ``func`` +0.710 ns),
clocks, sdc, drc and lvs. It failed ``record`` (timed endpoints 79,388
against 59,563, setup slack 0.022 against 0.238 ns), ``levels`` (the
partition's report says FAIL) and ``electrical``::

  fail capacitance/func150/slow_1p08V_125C: 2 pins over; worst output7398/X 327.9 fF (at most 300), output7402/X 316 fF (at most 300)

The two pins are the port buffers of ``axi_rdata[27]`` and ``[30]``, of
drive 1, placed about 1,100 um east of their pins, next to the ``rdata``
registers that the placer had drawn toward the read hold register's new
region. The AXI4-Lite channel's output registers now have a region beside
their pins (079ffbb), and the record's rows stand in ``signoff/pending``.

Path classes
------------

``make path-classes`` wrote the worst setup path to each of 1,000 endpoints
at ``func150`` and the slow corner; the classes below hold every path with
less than 0.7 ns of slack. Cells counts the cell arcs after the startpoint,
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
     - 60
     - 14 to 16
     - 4.90 / 0.10
     - +0.023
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
     - +0.241
     - Restructuring inside the stage: the count's increment with a
       carry-lookahead adder in place of the ripple that synthesis gave, with
       the same register and cycle. About 1.5 ns.
   * - top
     - die port ``fab_out_rsp_ready`` to ``u_credit_pool.used`` and to the
       response stage's clock-gate enables
     - 19
     - 6 to 15
     - 2.24 / 0.07
     - +0.257
     - Restructuring: the pool count's next value computed for both values
       of the ready and selected by it last, and the gate enables decoded
       ahead of the ready. The port's 50% budget is locked. About 1.0 ns.
   * - top
     - ``u_axi_regs.read_address`` (``clk_axi``) to ``read_hold``
       (``clk_core``)
     - 25
     - 17
     - 3.83 / 0.07
     - +0.266
     - Clock: ``clk_axi``'s registers come 1.34 ns after the core domain's
       mean, and these paths lose that. A shorter ``clk_axi`` tree and the
       divider tap taken earlier in the top's tree, within the skew window.
       About 0.4 ns. Then restructuring of the read multiplexer, the address
       decoded once per read into a one-hot select held with the address.
   * - top
     - die port ``rst_core_n`` to the reset synchronizer
     - 2
     - 16
     - 2.31 / 0.06
     - +0.294
     - Placement: the synchronizer next to the reset pin, with a buffer
       tree of its own. About 0.5 ns.
   * - top
     - ``u_axi_regs.write_address`` (``clk_axi``) to the port stages'
       ``config_load``
     - 2
     - 6
     - 3.25 / 0.31
     - +0.392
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
(under 1,000 um2) is planned. The top holds 78.51% with the
partitions as macros (78.64% at release 1.3.1), of it 782,416 um2 of its own
cells, 32,744 um2 of them hold buffers (47,833 um2 at release 1.3.1, before
the fabric outputs lost their extra margin).

Not run or not checked
----------------------

- Power at 150 MHz was not reported; the sign-off's power figure is the
  workload at 133 MHz.
- The own checks' hold buffer, scan, four-state and TM2.bR steps and the
  power reports of ``make signoff`` did not run on the trials, since the
  sign-off stopped them; flat timing, the clock report and the hold buffers
  ran by hand as above.
- The AXI4-Lite output region (079ffbb) has not been through a routed
  layout yet.
