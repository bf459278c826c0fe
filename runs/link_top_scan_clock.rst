Top: scan order, divider clock and lane row
===========================================

These runs moved the top's scan segment after port 3, clocked the divider
register inside the core window, and derived the partition's lane budgets
from the top's lane row. Each was a layout of both levels in a working
folder, built with `make -f flow/flow.mk` and the post-route repair of
`flow/link_top/eco.mk`, and read with sign-off's checks one group at a time.

Scan segment after port 3
-------------------------

With the top's segment between ``scan_in`` and ``u_port0``, sign-off's
equivalence compared eight different inputs of a hardened block, and five
``u_axi_regs.read_hold`` registers stayed undecided because their cones passed
through the eight lockup latches (``lt-so-4``). The segment now starts at
``u_port3``'s scan output and ends in its own latch ahead of the ``scan_out``
pins. On the first routed layout with it (``lt-sta-8``)::

  PASS  equiv        6 of 6 items passed, 26 s
  FAIL  rtl          6 of 7 items passed, 83 s
          fail pending/*: nothing fails under the pending row link_top:rtl:*: remove the row

Both pending rows were removed. No register is undecided.

Lane pins and the lane row
--------------------------

The first top run on the new partition (``lt-grt-5``) failed global routing
below the partitions::

  [WARNING GRT-1285] 92 nets must cross the edge of the area from (2080.8, 0.0)
  to (2527.2, 14.4) um, but at these settings the router counts 76 tracks
  across it, so the route can't finish. Macros there: u_port2.

The partition's pin placer had put each lane's 32 pins within 31 to 130 um,
and in other places on each run (777 of 826 pins moved between so-5 and
``lp-route-3``). Each lane port has a buffer in the one row below the
partitions, and the hold padding joins it there, so the row filled and its
cells spread sideways. The floorplan script now spreads each lane's pins
evenly, 4.3 um apart (``lp-route-4``).

The next runs failed after the flow's repair (``lt-grt-6``, 1,144 gcells over
capacity; ``lt-grt-7``, 1,818). The repair padded 424 to 620 lane inputs
before the hold split moved the partitions' clock pins, and the split itself
stepped by the slow corner's arrival against the fast corner's margins, so it
moved each pin half as far as it meant to. The split now runs first, one
buffer at a time on the fast corner's margins, and the repairs follow in the
same hook (``lt-grt-8``: 49 gcells over capacity, routed with no violation).

======================= ========== ============ ============ ============
run                     overflow   lane hold in lane hold    hold buffers
                        (gcells)   (fast, ns)   out (ns)     after route
======================= ========== ============ ============ ============
``lt-grt-6``            1,144      0.012        0.252        424, failed
``lt-grt-7``            1,818      0.012        0.252        620, failed
``lt-grt-8``            49         0.165-0.190  0.231-0.234  845
======================= ========== ============ ============ ============

Divider register and clk_axi
----------------------------

With the divider register on the register tree at the top's mean, the
``clk_axi`` registers came at 5.275 ns at the placement estimate, over the
5.1 ns limit, and the reviewed plan showed that the held read address into
``read_hold`` would lose about 1.2 ns of setup. The register's tap now moves
onto the register tree's net that arrives below 0.35 ns before the top's core
mean and lies nearest (``clknet_12_3_0_clock_tap_top_out`` in ``lt-grt-8``),
and ``clk_axi`` has a tree of 13 buffers in two levels built by place, where
the tree builder gave it six levels. On the routed layout of ``lt-eco-3``
the clock report gave, at the slow corner in func::

  core        32851    20    3.014    3.707    3.321    0.694    3.893    0.098
  clk_axi        80     0    4.238    4.309    4.284    0.071    4.525    0.050
  clk_axi group: 80 registers, mean +0.963 ns from the core domain's mean

The core skew of 0.694 ns came from the partitions, which the lane split had
moved 0.3 ns earlier than the top's registers. The split now keeps the
partitions' registers no more than 0.15 ns before the top's, and the tree aims
them there (``lt-grt-9``). The report then gives a core skew of 0.425 ns and
an insertion of 3.674 ns at the slow corner, and a ``clk_axi`` offset of
0.855 ns in func and 0.511 ns in shift and capture (``oc-3``).

The post-route repair in func met setup at +0.055 ns with a margin of 0.03 ns
on the configuration paths across the die (``u_axi_regs.replay_timeout[10]``
into ``u_port3``); with a margin of 0.1 ns they end at +0.106 ns.

Partition lane budgets
----------------------

Flat timing measures the lane row on every layout. The budgets at the
partition pin are the die's 3.0 ns plus the worst lane row at the slow corner,
rounded up to 0.25 ns: 1.068 ns in on ``lt-eco-2`` and 1.029 ns out on
``lt-eco-3``, so 4.25 ns each way. The partition meets them with +1.058 ns in
func at the slow corner (``lp-route-5``).

Antenna diodes
--------------

A layout without the blanket diodes at the partition pins (``lt-grt-9``, with
the antenna script that places a diode only where the partition's abstract
states no antenna area) failed sign-off's antenna check on 28 nets after the
two post-route repairs, such as ``u_port3/scan_in[0]`` on Metal4 at a ratio of
308.75 against 200. The release keeps the blanket diodes (``runs/link_top_antenna.rst``).

Not run here
------------

The kit's DRC deck and the whole sign-off of these layouts ran only in the
release run (``runs/release.rst``).
