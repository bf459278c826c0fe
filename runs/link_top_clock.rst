Top clock tree
==============

``clk_core`` enters on the west edge, 20 um from the south-west corner. A trunk
of ``sg13g2_buf_16`` runs north up the west margin and a feeder runs east along
the bottom of the north strip to its centre, a buffer about every 500 um, on
wires of twice the width and spacing routed on Metal5 and TopMetal1. From the
centre a spine runs west and east to the clock pin of each partition, the
inner ones padded to the depth of the outer ones. All of it is placed by the
hook before the tree builder runs. At the centre two taps split off: one for
the top's registers and clock gates, one for the divider.

The tree is built in two passes. The 16 gated nets and ``clk_axi`` behind the
divider's clock mux are built first, then the tree of the register tap, which
sees the delay behind the gates and ends its free branches with them. After
the tree the constraints are read again, the divider's tap is delayed until the
``clk_axi`` registers come 0.2 ns after the core registers, each partition pin
is delayed until the partition's registers, at the latency of its slow view,
meet the top's, and setup and hold are repaired, hold with a margin of 0.12 ns
in functional mode and again with ``test_mode`` set. After global routing the
partition pins are moved once more to split the hold margin of the lane ports
evenly, in steps of one buffer and then by the size of the last buffer.

Runs
----

======== ================================================ ============= ==========
run      tree                                             top registers skew (ns)
                                                          (ns, slow)
======== ================================================ ============= ==========
lt-cts-1 gated nets listed beside the register tap,       3.0 to 4.0    1.0
         one pass
lt-cts-2 gates on a tap of their own, one pass            3.1 to 4.2    1.1
lt-cts-3 gated trees first, then the register tap         3.5 to 3.6    0.1
lt-cts-4 as lt-cts-3, gated trees of buffers only         3.8 to 4.0    0.2
======== ================================================ ============= ==========

Figures of lt-cts-1 to lt-cts-4 are on placement estimates at the slow corner,
with the placement-based partition views.

In lt-cts-1 the tree builder built each gated net as a tree of its own and did
not balance it against the register tap, so the 4,862 gated registers came
0.8 ns after the 1,749 free ones. A tap of their own (lt-cts-2) did not help,
since the tree to 16 gates spread over 3.6 mm took 0.9 ns. Building the gated
trees first lets the second pass count their delay (lt-cts-3). That pass then
left 70 clock nets with a fanout of up to 56 (sign-off run ``lt-sta-1``): the
flow's step between the hook and the tree builder takes the inverter pairs of
a standing tree apart. Built of buffers alone (lt-cts-4), no clock net is over
the fanout limit of 8.

``clk_axi`` passes the divider register and the clock mux, about 1.5 ns. Tapped
from the top of the trunk its registers came 1.5 ns before the core registers,
and ``port_skew`` in shift and capture mode failed (1.59 ns against 1.2 ns, run
``lt-sta-1``). The divider is now tapped at the centre and delayed by buffers.
The divider register itself is then about 1.1 ns early, and its data loads
stand behind a buffer of their own so that hold repair can pad them without
touching the clock mux.

Flat clock arrival
------------------

``flow/scripts/top_flat_clock.tcl`` times the routed top with the partition's
routed netlist in all four instances, the top's parasitics from the sign-off
extraction of run ``lt-so-1`` and the partition's own extraction, in
functional mode.

========================= ============ ============ =============
pins                      slow (ns)    fast (ns)    count
========================= ============ ============ =============
top registers             4.153-4.371  1.781-1.992  6,680
partition registers       4.124-4.293  1.848-1.977  4 x 6,572
partition SRAM clock pins 3.995-4.044  1.793-1.864  4 x 5
all                       3.995-4.371  1.781-1.992  32,988
divider register          3.095        1.457        1
========================= ============ ============ =============

At the four partition clock pins the routed top (``lt-so-1`` extraction) gives
2.704 to 2.755 ns at the slow corner and 1.238 to 1.308 ns at the fast one.

Sign-off's own ``clock_skew_ns`` of 1.180 ns counts the top's registers alone,
the divider register included. Its ``clocks`` check passes, with a port skew
of 0.252 ns.

Insertion is at most 4.371 ns against the limit of 5.1 ns, and the spread over
the four instances and the top is 0.376 ns at the slow corner against 0.7 ns.
The divider register is early by design and is left out of the spread. Flat
setup slack was -0.073 ns at the slow corner (``u_axi_regs.read_hold[12]``),
flat hold slack +0.187 ns slow and -0.000 ns fast, a miss below 1 ps. These
figures rest on the partition's routed views and netlist as they stood at the
time of these runs, copied into the top's build folder (``port_views``).
