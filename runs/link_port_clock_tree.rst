Partition clock tree
====================

The tree of ``clk_core`` is built once after placement. Its 6,577 sinks are
the 6,564 scan flops, the eight lockup latches and the five clock pins of the
three SRAMs, some of them behind the 17 clock gates of the RTL. The SRAMs' Liberty views carry no insertion
delay, so their clock pins are balanced at the pin like the flops'. After the
tree the functional constraints are read again with the tree marked as built,
which moves the port budgets onto the mean clock arrival, and setup and hold
are repaired with a hold margin of 0.1 ns at the slow and fast corners in one
session. ``scan_en`` is left free in that repair so that shift paths get hold
repair too.

Runs
----

=========== =============================== ======= ======= ======== ====== ====== =========
run         tree options                    buffers levels  latency  skew   setup  hold
                                                            (ns)     (ps)   (ns)   buffers
=========== =============================== ======= ======= ======== ====== ====== =========
lp-cts-1    clusters of 8 within 60 um,     3658    35      1.28 to  1292   +0.06  1177
            ``-no_insertion_delay``,                        2.58
            skew limit 150 ps, 100 um
            between buffers
lp-cts-2    clusters of 8 within 60 um,     3051    8       1.35 to  206    +0.42  222
            skew limit 200 ps                               1.56
lp-cts-3    clusters of 8 within 120 um,    1936    8       1.32 to  243    +0.51  189
            skew limit 200 ps                               1.56
=========== =============================== ======= ======= ======== ====== ====== =========

Latency and skew are the tree builder's figures, setup the slow-corner worst
slack after the repair, on estimated wires.

``lp-cts-1`` was rejected. ``-no_insertion_delay`` also drops the time behind
the design's own clock gates from balancing, so the gated branches came out
about 1.2 ns later than the free ones (CTS-0927), and 1,280 endpoints failed
setup before repair. The option is not needed for the SRAMs, whose views have
no insertion delay.

``lp-cts-3`` was kept. Wider clusters fill more leaf buffers up to the fanout
limit of 8 (most leaves drive four to five sinks, against two to three at 60
um), which removes a third of the tree's buffers for 37 ps more skew.

The same options on the placement of commit 6e55c4b (``lp-cts-4``) gave 1,646
clock buffers, 1.41 to 1.62 ns of latency, 204 ps of skew and 175 hold
buffers.

Routed tree
-----------

On the routed and extracted partition of commit 6e55c4b (run ``lp-check-3``),
at the slow corner the 6,577 clock pins see 1.250 to 1.495 ns of insertion, a
spread of 0.245 ns, and at the fast corner 0.540 to 0.650 ns. The SRAM clock
pins are at the early end (1.250 to 1.260 ns slow, 0.540 to 0.545 ns fast).
The top plans about 1.9 ns inside the partition. 209 hold buffers stand in the
final database, 2,453 um2 or 0.42% of the 583,344 um2 of cell area.
