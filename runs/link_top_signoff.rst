Top sign-off, first whole run
=============================

Run ``lt-so-1`` is the first whole sign-off of the top, on the layout of commit
e298587 (synthesized netlist, final DEF and assembled GDS with the four
partitions merged), with the partition's routed views as copied into the top's
build folder (``-D port_views=build/link_top/port_views``), six jobs, and the
kit's extra DRC rules left out on this 9 mm2 die. It took 21 minutes and ended
SIGNOFF FAIL: 21 checks pass, 10 fail.

Results
-------

=========== ======= ===========================================================
check       verdict figure or first item
=========== ======= ===========================================================
slack       fail    setup -0.081 ns func slow (1 endpoint), hold -0.012 ns func
                    fast (1 endpoint); shift and capture met
clocks      pass    latency 4.150 ns, port skew 0.252 ns, clock slew 65 ps
electrical  fail    6 pins over capacitance, worst 315.5 fF against 300 fF
constrained fail    scan pins of the partitions without arcs in their views
crossings   fail    28 (func) and 36 (capture) unlisted, from the same pins
ir          fail    VDD 1.80% against 1.0% in the lane buffer row
equiv       fail    u_port0/scan_in[7:0] differ, rewired by the scan segment
rtl         fail    as equiv, and 4 registers undecided behind the latches
structure   fail    AXI responses and unread bits not yet listed
levels      fail    the partition's own whole run says FAIL
record      error   no row in runs/signoff.csv
drc, lvs    pass    no marker; the partition as a black box, passed in its run
routing     pass    no router violation, open or short
antenna     pass
power       pass    166.5 mW, of it 126.5 mW in the four partitions
others      pass    placement, grid, parasitics, macros, corners, sdc,
                    exceptions, lock, design, size, bench, coverage, mutants,
                    gatesim, goals
=========== ======= ===========================================================

Setup and hold slack by mode and corner (ns):

======= ============ ============ ============ ============ ============ ============
mode    setup slow   hold slow    setup typ    hold typ     setup fast   hold fast
======= ============ ============ ============ ============ ============ ============
func    -0.081       +0.237       +1.934       +0.121       +2.477       -0.012
shift   +16.921      +0.237       +18.042      +0.165       +18.700      +0.068
capture +16.921      +0.237       +18.042      +0.165       +18.700      +0.068
======= ============ ============ ============ ============ ============ ============

The layout has 34,295 placed cells (2,794 of them antenna diodes) with
690,949 um2 of cell area, 77.5% utilization with the partitions, 4.66 m of
wire and 303,116 vias. 2,656 hold buffers take 28,769 um2, 4.3% of the
675,741 um2 of logic and clock cells.

Diagnosis and what followed
---------------------------

The constrained and crossings items both come from the partition's timing
views: they are written from its functional constraints, with ``scan_en``
held at 0, so ``scan_out`` has no arc from ``clk_core`` and ``scan_in`` no
setup check, and ``rx_header[47]``, which the partition drives 0, has no arc
at all. The top cannot mend these.

The structure items were listed under ``[[allow]]`` after this run: a rerun of
``structure`` on the same layout (``lt-log-1``) passes, with 4 constant outputs
and 24 unread inputs listed. Listing ``u_port0/scan_in*`` under
``[[inserted]]`` was refused, since that table takes only ports.

The setup and hold misses and the capacitance items lie where the extracted
wires exceed the global-route estimate that the last repair used. A rebuild
with the divider register's data behind a delay cell and the scan_out port
buffers kept beside their pins (``lt-sta-5``, timing only, in
``build/t/exp2``) met setup in every mode and corner and left one hold miss of
-0.005 ns at the fast corner and 3 pins over capacitance (311 fF). It was not
run whole.

The IR drop sits in the row of lane buffers below the partitions, whose rails
meet the grid only in the 40 um channels and the margins. Metal5 straps over
that row were tried in the grid script and stopped the grid generator
(PDN-0179, channels it could not repair); the row is not yet strapped.

Not run: the stricter antenna deck, the kit's extra DRC rules and its density
rules, a scan shift simulation, a run with ``--record``.

Second whole run
----------------

Run ``lt-so-2`` is the whole sign-off with ``--record`` of the layout of
commit c7b7cf9: the grid with the lane row straps of commit 55e8b0d, rebuilt
from synthesis, then the post-route repair stage (``lt-eco-1``). The
partition's views were the routed ones copied into the top's build
(``-D port_views=build/link_top/port_views``), the same files as in the
partition's build. Six jobs, the kit's extra DRC rules left out as before. It
took 21 minutes and ended SIGNOFF OPEN: 26 checks pass, and equiv, rtl,
crossings and constrained fail only on their pending rows.

=========== ======= ===========================================================
check       verdict figure or first item
=========== ======= ===========================================================
slack       pass    setup +0.237 ns func slow, hold +0.099 ns shift fast
electrical  pass    28 of 28 items, no pin over its capacitance limit
ir          pass    VDD 0.48% (5.7 mV) against 1.0%
clocks      pass    latency 3.699 ns, port skew 0.269 ns, clock slew 55 ps
levels      pass    the partition's own whole run says PASS on the same GDS
record      n/a     23 figures of the top written to runs/signoff.csv
constrained open    scan pins of the partitions without arcs in their views
crossings   open    28 (func) and 36 (capture), from the same pins
equiv       open    u_port0/scan_in[7:0] differ, rewired by the scan segment
rtl         open    as equiv, and 5 registers undecided behind the latches
drc, lvs    pass    no marker; the partition as a black box, passed in its run
others      pass    lock, design, size, structure, bench, coverage, mutants,
                    gatesim, antenna, placement, grid, power, macros,
                    routing, parasitics, corners, exceptions, sdc, goals
=========== ======= ===========================================================

Slack by mode and corner (ns):

======= ============ ============ ============ ============ ============ ============
mode    setup slow   hold slow    setup typ    hold typ     setup fast   hold fast
======= ============ ============ ============ ============ ============ ============
func    +0.237       +0.314       +1.986       +0.182       +2.516       +0.099
shift   +16.649      +0.314       +17.962      +0.182       +18.633      +0.099
capture +16.649      +0.314       +17.962      +0.182       +18.633      +0.099
======= ============ ============ ============ ============ ============ ============

=================== ========== ==========
figure              lt-so-1    lt-so-2
=================== ========== ==========
setup (ns)          -0.081     +0.237
hold (ns)           -0.012     +0.099
pins over 300 fF    6          0
VDD drop            1.80%      0.48%
failing checks      10         0 (4 open)
cell area (um2)     690,949    690,073
wire length (m)     4.66       4.64
power (mW)          166.5      166.6
=================== ========== ==========

The layout has 34,361 placed cells and 304,432 vias. The open items all come
from the partition's views or from the equivalence checks' handling of the
scan segment ahead of u_port0, as the pending rows say; the layout cannot mend
them. The partition's views were not regenerated with scan timing during this
run, so the constrained and crossings rows stay.

Not run: the stricter antenna deck, the kit's extra DRC rules and its density
rules (the Metal1 straps add about 3% to the Metal1 density of a 200 um
window along the south edge, against the kit's 35% to 60%), a
scan shift simulation, and flat timing through the partitions' netlists, since
sign-off times the top by the partition's Liberty views.

Third run, with the scan arcs in the partition views
----------------------------------------------------

Run ``lt-so-3`` repeats the whole sign-off on the ``lt-so-2`` layout, with the
partition views written again from the same routed partition but without the
case analysis on ``scan_en`` and ``test_mode``. The views then carry the
falling-edge arc to ``scan_out`` and the setup check at ``scan_in``.

=========== ========== ===================================================
check       lt-so-2    lt-so-3
=========== ========== ===================================================
crossings   pending    pass (header bit 47 listed as a static crossing)
constrained pending    pass
slack       pass       fail: shift and capture output setup -0.569 ns
record      pass       fail on that setup figure
equiv, rtl  pending    pending, unchanged
=========== ========== ===================================================

The newly timed path runs from the lockup latch at the end of each chain in
``u_port3``, launched on the falling edge of the 40 ns test clock, 3.3 mm west
to the ``scan_out`` pins::

  24.7797 ^ u_port3/scan_out[5] (link_port)        435 fF
  26.1281 v rebuffer12107/Y (sg13g2_inv_2)
  27.5315 ^ rebuffer12108/Y (sg13g2_inv_1)
  28.1386 ^ scan_out[5] (out)                       slack -0.569

No repair ever sized these two inverters in shift mode, because the earlier
views had no arc there. The fix is a post-route repair of the top in shift
mode, followed by another whole run; it was not run.

Fourth run, after the repair in shift mode
------------------------------------------

The repair stage of ``flow/link_top/eco.mk`` was run a second time on the
repaired layout, with the shift-mode constraints and the parasitics that
``lt-so-3`` extracted (run ``lt-eco-2``). It found the six ``scan_out``
endpoints at -0.782 ns on its own reading, resized or added 36 cells and
routed 52 nets again, ending with no router violation. The whole run on that
layout (``lt-so-4``) passes slack in every mode and corner::

  24.7527 ^ u_port3/scan_out[3] (link_port)
  25.7133 v rebuffer12103/Y (sg13g2_inv_2)
  26.6733 ^ rebuffer12104/Y (sg13g2_inv_2)
  27.3028 ^ scan_out[3] (out)            setup met

========================= =========== ===========
figure                    lt-so-3     lt-so-4
========================= =========== ===========
setup, shift, slow        -0.569 ns   met
setup, func, slow         +0.237 ns   +0.236 ns
hold, worst               +0.099 ns   +0.095 ns
checks passed             25          27
========================= =========== ===========

The run was made with the slack and record rows of ``lt-so-3`` still in the
pending list, and failed only because nothing failed under them. With those
rows removed, its items leave equiv and rtl open on their pending rows, so the
verdict is SIGNOFF OPEN. The flat timing of the project's own checks on this
layout (run ``oc-2``) meets setup and hold in every mode and corner; the clock
report still fails its skew limit on the divider register.

A partial run with the committed pending list (``lt-so-5``: slack, record,
crossings and constrained on the same layout) passes all four checks, slack
with 72 of 72 items. No whole run has been made with that list.
