Hold closure
============

Hold is closed at both levels by delay buffers that the repair steps insert
and name ``hold`` followed by a number. This record classifies every such
buffer by the path it serves, counts its area against the specification's
limit of 8% of each level's cell area, and gives the hold slack of the top in
every mode at the slow and fast corners before and after the post-route
repair.

The layouts read are the partition of ``lp-route-4`` (commit ec2f968) with
the parasitics that its sign-off run ``so-6`` extracted, and the top built at
commit 3659029 (``lt-grt-8``). The top was read at three stages: after the
clock tree and its repair, after global routing and its repairs (the routed
layout has the same buffers), and after both post-route repairs of
``lt-eco-3``, the layout that ``lt-sta-8`` signed off for timing. The routed
layout before repair was timed with the parasitics that sign-off extracted
from it for the functional repair, the repaired one with the parasitics of
``lt-sta-8``. These runs, the tables below and the flat timing and scan shift
of the repaired layout form run ``hc-1``.

Classes
-------

``scripts/hold_classes.tcl`` finds each hold buffer in a session of the
database with the level's functional constraints. It follows the buffer's
output through the logic to the timing endpoints that it feeds and its input
back to the startpoints behind it, and assigns the first class that matches in
this order:

=============================== =============================================================
class                           the buffer serves
=============================== =============================================================
scan shift paths                a scan data or scan enable pin, a lockup latch, or a
                                ``scan_*`` port or partition pin
lane ports                      a ``lane_*`` port or partition pin
clk_core to clk_axi crossings   a path launched on one of the two clocks and captured on the
                                other
partition-to-top buses          an ``rx_*`` or ``tx_*`` partition pin (at the partition, its
                                own north-edge ports of those names)
fabric ports                    a ``fab_*`` port
replay read path                the read port of ``u_replay_lo`` or ``u_replay_hi``
other SRAM pins                 any other SRAM pin
other                           none of these
=============================== =============================================================

Each table gives the count, the cell area and its share of the level's cell
area (standard cells without macros, partitions and physical cells, as the
project's hold buffer check counts it). Where parasitics are given, the
script also reads them, propagates the clocks and gives, for each class, the
worst hold and the worst setup slack of any path through its buffers. It
writes the table to the file that ``HOLD_TABLE`` names, and beside it a list
of every buffer with its class. Shift and capture time every register on
``clk_scan``, which hides the crossings, so their sessions read the classes
from the functional session's list (``CLASSES``). The script exits 1 where the
buffers reach the limit, where no instance carries the name, and where a
listed class is missing for a buffer.

Partition
---------

``lp-route-4``, timed with the parasitics of ``so-6``, functional mode:

=============================== ===== ======== ======== ============ =============
class                           count area um2 % cells  hold, fast   setup, slow
                                                        (ns)         (ns)
=============================== ===== ======== ======== ============ =============
lane ports                      67    890.9    0.15     0.112        2.026
partition-to-top buses          10    72.6     0.01     0.130        2.549
replay read path                16    185.1    0.03     0.073        3.323
scan shift paths                12    157.9    0.03     0.118        2.384
other SRAM pins                 119   1382.6   0.24     0.061        3.671
other                           1     7.3      0.00     0.152        0.625
total                           225   2696.2   0.46
=============================== ===== ======== ======== ============ =============

The cell area is 583,467.5 um2. 134 of the partition's 225 buffers sit on SRAM
inputs: 119 on the write port's address and data (``A_ADDR``, ``A_DIN``) of
both replay SRAMs and of the ledger, and 15 on the read address (``B_ADDR``) of
the replay SRAMs. The 16th buffer of the replay read path feeds the read slot
register (``u_replay.read_slot``). The partition's repair keeps a hold margin
of 0.1 ns. The lane buffers lie on the lane input registers
(``u_lane_rx.lane_word``). The replay read data, which goes from the SRAM
straight into a register beside it, has none.

In the partition's flow the clock tree repair met setup first (from
-0.623 ns to +0.698 ns at the placement estimate) and then found 154 hold
endpoints, the worst -0.359 ns at ``u_replay_hi.u_macro/A_DIN[5]``, and
inserted 189 buffers. After global routing the repair found 43 endpoints
within its margin (worst +0.040 ns at ``u_replay_hi.u_macro/B_ADDR[3]``) and
inserted 35, and one more came with routing. No class fights setup there: the
worst setup slack through a hold buffer is +2.026 ns on the lane inputs, and
the level's worst, +0.625 ns at ``u_replay.timed_out``, runs through a
single buffer of class other.

Top
---

Hold buffers of the top at each stage, functional constraints:

=============================== ========== ========== ========== ======== ========
class                           clock tree global     lt-eco-3   area um2 % cells
                                repair     routing    repaired   repaired repaired
=============================== ========== ========== ========== ======== ========
lane ports                      208        563        581        5441.4   0.80
partition-to-top buses          0          78         289        2235.3   0.33
clk_core to clk_axi crossings   57         57         57         892.7    0.13
fabric ports                    679        872        1188       13782.2  2.04
scan shift paths                564        812        823        6266.9   0.93
other                           7          8          19         168.7    0.02
total                           1515       2390       2957       28787.3  4.26
=============================== ========== ========== ========== ======== ========

The top's cell area is 675,960.2 um2 after repair (660,118.6 um2 after the
clock tree repair and 671,543.9 um2 when routed), so the buffers take 2.69%,
3.66% and 4.26% of it at the three stages. No buffer serves an SRAM pin or the
replay read path at this level. Worst slack through each class on the routed
and on the repaired layout, functional mode:

=============================== ============= ============= ============= =============
class                           hold, fast    hold, fast    setup, slow   setup, slow
                                routed        repaired      routed        repaired
=============================== ============= ============= ============= =============
lane ports                      0.178         0.177         2.522         2.526
partition-to-top buses          0.183         0.217         1.640         0.932
clk_core to clk_axi crossings   0.146         0.146         5.663         5.663
fabric ports                    0.067         0.138         1.363         1.214
scan shift paths                0.109         0.112         2.587         2.587
other                           0.156         0.156         1.772         1.772
=============================== ============= ============= ============= =============

Fabric ports take the most (932 on the heads and skid registers of the two
input stages, 256 on the ``fab_out_*`` outputs). Their budgets count from the
mean clock arrival with a minimum of 0 ns, and the input stages stand beside
the pins, so every bit needs padding. The scan buffers pad the scan inputs of
the wide banks, whose neighbouring flops follow each other in a chain (the
output stage entries, the input stage heads, the dispatch registers). The 57
crossing buffers all feed the read data registers of ``u_axi_regs``, which
take core-domain values on ``clk_axi``, about 0.96 ns after the core domain's
mean at the slow corner.

Where hold fought setup
-----------------------

Lane ports. The lane wires run from the die pins straight into the
partitions, and their registers lie at the far end of the partition's tree,
so the hold margin of a lane input and that of a lane output depend on the
partition pin's clock arrival in opposite ways. The tree repair
(``flow/scripts/top_cts_repair.tcl``) delays each partition pin until its
registers, at the latency of the slow view, come 0.25 ns before the mean of
the top's registers. After global routing ``flow/scripts/top_lane_balance.tcl``
moves each pin in steps of one buffer on the fast corner's margins until the
two sides lie within 0.06 ns, and repairs after each split, so that the
repair does not pad a side that the split then relieves. It ended at::

    u_port0 lanes: hold slack 0.185 ns in, 0.234 ns out
    u_port1 lanes: hold slack 0.165 ns in, 0.232 ns out
    u_port2 lanes: hold slack 0.190 ns in, 0.231 ns out
    u_port3 lanes: hold slack 0.168 ns in, 0.232 ns out

Of the 581 lane buffers, 540 pad the lane outputs and 41 the lane inputs
(169 and 39 after the tree repair, 522 and 41 after global routing). The
padding lengthens the lane row, whose delay counts into the partition's lane
budgets. The flat timing of ``hc-1`` gives the lane row's worst output bit at
1.029 ns (``u_port2``) and 1.014 ns (``u_port1``) at the slow corner, over the
1.0 ns that the partition's output budget of 4.0 ns leaves above the die pins'
3.0 ns. The inputs take at most 0.444 ns of their 1.25 ns. Flat setup at the
lane outputs still passes, by the margin of the partition's own paths, but
the budget no longer holds on its own. This is open.

Partition-to-top buses. The early partition clock launches the 304-bit
receive buses early into the pair registers of the merge
(``u_merge.u_pair_east``, ``u_merge.u_pair_west``), which lie at the inner
ports. Global routing left 78 buffers there. The two post-route repairs
(``flow/scripts/top_eco.tcl`` in func and then in shift mode, hold margin
0.03 ns, with the repair's own padding of narrow margins for up to 0.6% of the
area) added 211, 183 of them on ``pair_data``. They raised the worst hold through them from 0.183 to
0.217 ns at the fast corner and lowered the worst setup through them from
1.640 to 0.932 ns at the slow corner. The repair runs setup first, and its
hold step may spend setup slack down to 0 ns. The bus paths kept 0.932 ns. The
level's worst setup, +0.055 ns in ``lt-sta-8``, is a configuration path across
the die (``u_axi_regs.replay_timeout[10]`` to
``u_port3/cfg_replay_timeout[10]``).

Fabric ports. The post-route repairs added 316 buffers at the fabric inputs
(616 to 932, the outputs staying at 256), which raised their worst hold from
0.067 to 0.138 ns and took the worst setup through them from 1.363 to
1.214 ns. Within the 3.75 ns budget that leaves room.

Crossings and test mode. In test mode the divider is bypassed and the
``clk_axi`` registers come earlier than in function (0.617 ns after the core
domain's mean at the slow corner in shift, against 0.963 ns in func, in the
clock report of ``hc-1``). Both the tree repair and the post-route repair
therefore repair hold once more with ``test_mode`` set. The 57 crossing buffers date from the tree repair, and
their setup slack, +5.663 ns, is not at risk.

Hold slack by mode and corner
-----------------------------

Worst hold slack of the top in ns. Before repair is the routed layout of
``lt-grt-8`` timed by ``scripts/hold_classes.tcl`` with its unrepaired
parasitics. After repair is sign-off's slack check of ``lt-sta-8`` on
``lt-eco-3``, and the script's own session on the same layout and parasitics
beside it.

======== ====== ============= ================ ===================
mode     corner before repair after, lt-sta-8  after, own session
======== ====== ============= ================ ===================
func     slow   0.235         0.318            0.317
func     typ    not timed     0.193            not timed
func     fast   0.056         0.110            0.110
shift    slow   0.200         0.318            0.318
shift    typ    not timed     0.193            not timed
shift    fast   0.061         0.110            0.110
capture  slow   0.200         0.318            0.317
capture  typ    not timed     0.193            not timed
capture  fast   0.061         0.110            0.110
======== ====== ============= ================ ===================

Hold was met in every mode and corner before the post-route repair. The
repair was needed for setup (func slow -0.282 ns before, +0.055 ns after,
both in the script's session) and for the margin that its hold step keeps,
which took the worst hold at the fast corner from 0.056 to 0.110 ns. The
script's hold figures match sign-off's within 1 ps. Its setup figures in
shift and capture do not (1.898 ns against sign-off's 2.130 ns at the slow
corner), which was not traced, so every setup figure of sign-off's is taken
from sign-off. The partition's hold in the same session is 0.202 ns at the
slow corner and 0.061 ns at the fast one in every mode, and sign-off's slack
check of ``so-6`` gives 0.201 and 0.060 ns (0.129 ns at the typical corner).

Hold buffer area against the limit
----------------------------------

========= ============== ============ ======== =======
level     layout         hold buffers area um2 % cells
========= ============== ============ ======== =======
partition ``lp-route-4`` 225          2696.2   0.46
top       ``lt-eco-3``   2957         28787.3  4.26
========= ============== ============ ======== =======

Both are under the limit of 8%. The partition's four instances are counted in
the partition, not in the top.

Commands
--------

Every table above comes from one session of ``scripts/hold_classes.tcl``,
run through the place and route macro of ``tools/tools.mk`` from the
repository's root. The functional session of each layout at the slow corner
writes the class list that the other sessions read:

.. code-block:: sh

   KIT=$FLOW_HOME/platforms/ihp-sg13g2
   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   LEVEL=link_top LAYOUT=build/link_top/final.odb PARASITICS=build/signoff/link_top.unrepaired/parasitics
   TABLES=build/hold/link_top.unrepaired
   mkdir -p build/hold
   export LEFS="$KIT/lef/sg13g2_tech.lef $KIT/lef/sg13g2_stdcell.lef build/link_port/views/link_port.lef"
   for corner in slow fast; do
     pvt=$([ $corner = slow ] && echo 1p08V_125C || echo 1p32V_m40C)
     sram=$([ $corner = slow ] && echo 1p08V_125C || echo 1p32V_m55C)
     libs="$KIT/lib/sg13g2_stdcell_${corner}_$pvt.lib build/link_port/views/link_port_$corner.lib"
     [ $LEVEL = link_port ] && libs="$KIT/lib/sg13g2_stdcell_${corner}_$pvt.lib \
       $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist_${corner}_$sram.lib $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist_${corner}_$sram.lib"
     for mode in func shift capture; do
       classes=$([ $corner.$mode = slow.func ] || echo $TABLES.slow.func.txt.classes)
       LIBS="$libs" DATABASE=$LAYOUT SDC=constraints/$LEVEL.$mode.sdc SPEF=$PARASITICS/${corner}_$pvt.spef \
         CLASSES=$classes HOLD_AREA_LIMIT_PCT=8 HOLD_TABLE=$TABLES.$corner.$mode.txt \
         make -s -f tools/tools.mk --eval 'hold-classes: ; $(call pnr_script,scripts/hold_classes.tcl) > $(HOLD_TABLE).log 2>&1' \
         hold-classes TOOL_THREADS=2
     done
   done

The layouts and parasitics of each table, by the names that ``make signoff``
gives them, which a rerun after the release build reads to refresh every
table of this record:

================= =========== ===================================== ================================================= ==================================
table             ``LEVEL``   ``LAYOUT``                            ``PARASITICS``                                    ``TABLES``
================= =========== ===================================== ================================================= ==================================
partition         link_port   ``build/link_port/final.odb``         ``build/signoff/link_port/parasitics``            ``build/hold/link_port``
top before repair link_top    ``build/link_top/final.odb``          ``build/signoff/link_top.unrepaired/parasitics``  ``build/hold/link_top.unrepaired``
top after repair  link_top    ``build/link_top/eco/eco/final.odb``  ``build/signoff/link_top/parasitics``             ``build/hold/link_top.repaired``
================= =========== ===================================== ================================================= ==================================

The two untimed stages of the top were read from ``cts.odb`` and ``grt.odb``
beside ``final.odb``, with ``SPEF`` and ``CLASSES`` empty and the slow
libraries. In ``hc-1`` the repaired top was read as the DEF that sign-off kept
of ``lt-eco-3`` (``LAYOUT`` ending in ``.def`` makes the script read
``LEFS`` first), because the build folder had since been repaired again.

The script was seen to fail on bad input: with ``HOLD_AREA_LIMIT_PCT=3`` on
the routed top it printed ``hold buffers link_top: over the limit`` and the
make call failed, and with ``HOLD_PATTERN='repair[0-9]*'`` it stopped with
``no instance named repair[0-9]* in ...``.

Release layouts
---------------

The generator was run again, with the loop above and the names of the table
of layouts, on the build of the run ``rel-3`` (commit 049fd0e, the top with
its port stages and placement regions and the partition at its per-group
budgets), reading that build's layouts and the parasitics of its sign-off
runs. The own checks of the same build are ``oc-10``. These figures replace
those of ``hc-1`` above and those of ``rel-2``.

Hold buffers of the partition, classified with ``link_port.func.sdc``:

=============================== ====== ========== ======== ============ =============
class                           count  area um2   % cells  worst hold   worst setup
                                                           (slow, ns)   (slow, ns)
=============================== ====== ========== ======== ============ =============
lane ports                      132    2,101.1    0.36     0.404        1.007
partition-to-top buses          18     130.6      0.02     0.406        1.999
replay read path                19     203.2      0.03     0.373        2.376
scan shift paths                21     219.5      0.04     0.308        2.390
other SRAM pins                 93     1,092.3    0.19     0.216        3.414
other                           19     137.9      0.02     0.344        0.551
total                           302    3,884.6    0.67
=============================== ====== ========== ======== ============ =============

128 of the 132 lane buffers sit on the lane input registers
(``u_lane_rx.lane_word``). The partition's constraints hold the lane inputs
0.3 ns beyond the die pins' minimum, so the partition now pads them itself,
where ``rel-2`` had 64 lane buffers in all.

Hold buffers of the top before and after the two post-route repairs:

=============================== ================= ================= ==================
class                           before repair     after repair      % cells after
                                (count, um2)      (count, um2)
=============================== ================= ================= ==================
lane ports                      76, 569.7         214, 1,614.8      0.21
partition-to-top buses          17, 123.4         17, 123.4         0.02
clk_core to clk_axi crossings   31, 475.4         32, 482.6         0.06
fabric ports                    680, 10,318.5     906, 11,958.7     1.59
scan shift paths                1,443, 14,687.6   1,449, 14,731.1   1.95
other                           120, 899.9        207, 1,553.1      0.21
total                           2,367, 27,074.5   2,825, 30,463.8   4.04
=============================== ================= ================= ==================

The lane ports take 214 buffers after the repairs, all on the lane outputs
(``lane_tx_data_*``), against 942 in ``rel-2``. The lane buffers are held at
their ports and the partition pads its own lane inputs, so the row below the
partitions keeps room. Before the repairs hold was met everywhere, and setup
was not (-0.014 ns in func and -0.514 ns in shift at the slow corner, in the
script's own session). The repairs added 458 hold buffers, 226 of them on the
fabric ports and 138 on the lane outputs. The worst slack of each level, from
the same sessions:

========== ======== ================ ================ ================ ================
level      mode     setup, slow (ns) hold, slow (ns)  setup, fast (ns) hold, fast (ns)
========== ======== ================ ================ ================ ================
link_port  func     0.539            0.216            0.982            0.079
link_port  shift    2.957            0.216            3.445            0.079
link_port  capture  2.957            0.216            3.445            0.079
top before func     -0.014           0.288            2.428            0.081
top before shift    -0.514           0.250            1.668            0.067
top before capture  -0.514           0.250            1.668            0.067
top after  func     0.314            0.342            2.394            0.098
top after  shift    0.079            0.343            1.885            0.098
top after  capture  0.079            0.342            1.885            0.098
========== ======== ================ ================ ================ ================

Sign-off's own figures on the same layouts (``so-11``, ``lt-so-10``) are
+0.540 ns setup and +0.080 ns hold for the partition and +0.303 ns and +0.093
ns for the top, whose worst setup there is in shift and capture (+0.314 ns in
func). The script's setup in shift and capture on the repaired top, +0.079
ns, again lies below sign-off's, which was not traced. The same tables on the layouts of release 1.0 (``rel-1``)
and of ``rel-2`` gave 234 and 3,076 hold buffers (0.45% and 4.38%) and 234
and 3,563 (0.45% and 5.05%).

Not measured
------------

* The typical corner was not timed by the script.
* A buffer that serves paths of several classes counts once, in the first
  class of the order above. The per-class slack is that of the worst path
  through any of the class's buffers, not of every endpoint of the class.
* The partition has no table before its repairs: its hold buffers are
  inserted at the clock tree and after global routing, before any extracted
  parasitics exist. Its flow log figures are given instead.
* The lane row's output delay over the partition's budget, found above on
  ``lt-eco-3``, was mended by the budget of 4.25 ns (0.890 ns of lane row in
  ``rel-3``, on the sign-off's parasitics, against 1.25 ns, ``oc-10``).
