Release 1.0
===========

Release 1.0 was built and signed off by one ``make signoff`` at commit
83d5601, in a clean clone with an empty build folder (run ``rel-1``), as
``make signoff SIGNOFF_RECORD=--record``. It took 37 minutes: both levels
from the RTL to GDS, the partition's sign-off beside the top's layout and its
two post-route repairs, the top's sign-off beside the project's own checks,
and the pictures.

::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  own-checks: PASS
  check_top_outline: PASS

The record check is not applicable in this run, since the run wrote its
figures to ``runs/signoff.csv`` (24 for each level), which were committed
with the pending list emptied (0e73664).

Results
-------

========================== ===================== =====================
figure                     link_port (so-7)      link_top (lt-so-6)
========================== ===================== =====================
setup slack, func, slow    +0.978 ns             +0.125 ns
setup slack, shift, slow   +3.060 ns             +1.967 ns
hold slack, fast           +0.053 ns             +0.102 ns
static drop, VDD and VSS   0.040% and 0.060%     0.46% and 0.25%
power, workload            31.2 mW               165.5 mW
cells at synthesis         17,135                21,102
cell area                  585,108 um2           693,284 um2
DRC, LVS, antennas         clean                 clean
========================== ===================== =====================

The own checks of the same build (``oc-5``): flat timing met in func, shift
and capture at the slow and fast corners (func setup +0.670 ns slow, hold
+0.070 ns fast); clock report insertion 3.668 ns and skew 0.401 ns over the
core domain at the slow corner (1.587 ns and 0.170 ns fast), ``clk_axi``
registers at up to 4.397 ns, 0.834 ns after the core mean; hold buffers
0.45% and 4.38% of cell area; scan shift through the eight chains of 4,113
to 4,118 registers; the four-state check; TM2.bR over 82 wide TopMetal2
lines; the top's outline (channels 39.68 um, north strip 660.24 um); and
every bad case failing as it must.

The flow reproduced the working-folder runs that preceded it exactly: the
partition's route check gave +1.058 ns as in ``lp-route-5``, the top's global
route 59 gcells over capacity and 2,773 diodes at the partition edges as in
``lt-grt-10``, and its repairs the same cell counts as ``lt-sta-10``.

Two make faults were found and mended on the way to it. A first attempt at
80f679d stopped at the partition's detailed route, because the stock flow's
stages ran side by side under the job server of ``make -j 3``; the stages now
run one after another (83d5601). The earlier runs of the closure had been made
stage by stage in working folders, some with views copied by hand; this run
is the first whole one from an empty folder.

Release bars and hand-off
-------------------------

``make handoff`` on the same build wrote every view of both levels and exited
0 (``ho-2``). ``signoff run --release`` ran on the same build at commit
61bb020, which differs from 83d5601 only in the recorded figures, the emptied
pending list, the pictures and documents:

::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

With the figures recorded, the record check compares them and passes on both
levels (26 of 26 items each), and nothing is open (runs ``so-8`` and
``lt-so-7``). A CI trial in a clean clone of 06b07e9 with an empty home
folder passed its twelve steps in about 16 minutes.

Not run
-------

The kit's extra DRC rules at the top (``[decks] extra_rules = false`` in its
sign-off configuration), a density check and metal fill at either level, and
power in shift and capture.

After the release: sign-off's parasitics
----------------------------------------

The project's flat timing had read both levels with the flow's nominal
extraction at the slow and the fast corner alike, and the partition's timing
views for the top were written from the same extraction. Sign-off extracts
with the kit's rules and takes the capacitance times 1.12 at the slow corner
and 0.88 at the fast one. Run again on the build of ``rel-1`` with the
sign-off's parasitics of both levels (``oc-6``), flat timing missed setup at
the slow corner::

  flat timing slow func  setup_wns_ns -0.075, setup_tns_ns -0.140, hold_wns_ns 0.236  FAIL
  u_port3/u_tx_queue.g_class[0].stored_head_data[23]$_DFF_P_/D  10.72  10.80  -0.07 (VIOLATED)

The path runs from the top's dispatch into ``u_port3``'s transmit queue, where
the top takes 5.16 ns of the period. The top's sign-off had passed it, since
it times the partition by views that carried the nominal parasitics. The
partition's views are now written from the sign-off's parasitics of each
corner (``make signoff`` extracts them first), the flat check reads the
sign-off's parasitics of both levels, and the top is built and repaired
against those views.

The whole flow ran again from an empty build folder at commit bd2801e
(``rel-2``) in 50 minutes::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  flat timing slow func  setup_wns_ns 0.201, setup_tns_ns 0.000, hold_wns_ns 0.236  PASS
  own-checks: PASS

============================== ===================== =====================
figure                         rel-1 (83d5601)       rel-2 (bd2801e)
============================== ===================== =====================
flat setup, func, slow         -0.075 ns (``oc-6``)  +0.201 ns (``oc-7``)
flat hold, fast                +0.053 ns (``oc-6``)  +0.053 ns (``oc-7``)
top setup, func, slow          +0.125 ns             +0.197 ns
top hold, fast                 +0.102 ns             +0.102 ns
core skew, slow                0.401 ns (nominal)    0.436 ns
hold buffers, top              4.38%                 5.05%
top cells at synthesis         21,102                21,135
============================== ===================== =====================

The partition's layout is the same in both runs. The top's differs, since its
synthesis and repairs read the new views.

On the build of ``rel-2``, ``make handoff`` wrote every view of both levels
(``ho-5``), and ``signoff run --release`` at commit f636906, which differs from
bd2801e only in the recorded figures and the pictures, passed on both levels
with the record compared (``so-10``, ``lt-so-9``)::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

A CI trial in a clean clone of 7ea7c30 passed its twelve steps (``ci-3``).
