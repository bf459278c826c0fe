Top antenna diodes
==================

The top's antenna script, sourced ahead of global routing, places a diode only
on a partition pin whose abstract states neither a gate nor a diffusion area
(``tx_header[47]`` of each partition, 4 diodes), states each partition input's
gate area again for every layer, and leaves the rest to the router's antenna
repair. On the floorplan that places each port's stage in a band over its
partition, the top then carries 116 diodes after both post-route repairs and
passes sign-off's antenna check (``lt-ant-13``, ``lt-ant-14``), where the
blanket of 2,769 diodes fails it on one net (``lt-ant-10``). The blanket is
still placed with TOP_ANTENNA_DIODES=blanket. The sections from "Runs" to
"Sign-off on the full flow" record the first study, on the layout of
``lt-eco-2`` before that floorplan, and the section after them the present one.

The first study found 2,792 antenna diodes (sg13g2_antennanp) on the routed
layout of ``lt-eco-2``, 2,756 of them from the antenna script and 36 from the
router's antenna repair. The script then put a diode beside each partition
input on the north edge and beside each top cell that a partition output
drives, on the grounds that the partition's abstract states no gate or
diffusion area. The abstract does state them, and the router's check reads
them, though only from the layer that each area names (see the last section).
A script that placed a diode only where the abstract states neither area
left 225 diodes in all on the rebuilt layout (``lt-ant-7``), with the kit's
strict antenna deck and the router's check at 0.

Runs
----

Every layout below was built in a scratch folder with the stock flow's global
and detailed routing stages, from the clock-tree database of the top's flow
run behind ``lt-eco-2``, with the scripts of commit 9eadb6c and the
partition's views of that run (copied, since the partition was being rebuilt
meanwhile). The reproduction ``lt-ant-3`` gives a global-route database
identical to the flow's own (same hash), so the runs differ from the flow
only in what is listed.

========= ===================================================================
run       what was run
========= ===================================================================
lt-ant-1  diode and wire census of the ``lt-eco-2`` database
lt-ant-2  strict antenna deck on the ``lt-eco-2`` GDS (1 thread, 26 minutes)
lt-ant-3  global route with the blanket diodes, as the flow ran it
lt-ant-4  global and detailed route and GDS without the blanket diodes
lt-ant-5  as ``lt-ant-4``, nets at the partitions' north outputs held to
          Metal4 to TopMetal1 (set_net_routing)
lt-ant-6  as ``lt-ant-4``, those nets held to Metal5 and TopMetal1
lt-ant-7  global and detailed route and GDS with the new antenna script
lt-ant-8  strict antenna deck on the ``lt-ant-7`` GDS (1 thread, 25 minutes)
========= ===================================================================

Diodes of lt-eco-2
------------------

The nets are grouped by the partition pin that they reach on the top side.
"Other top nets" reach no partition pin: nets split off behind a repair buffer
after the blanket diodes were placed, and the die ports ``fab_in_req_*`` and
``scan_in`` ahead of their hold buffers. Counted from the database
(``lt-ant-1``); a diode's origin is its name (``top_antenna_*`` for the
script's, ``ANTENNA_*`` for the router's).

================================================ ========= ======
nets                                             script    router
================================================ ========= ======
``rx_data``                                      940       14
``rx_header``                                    181       4
``tx_data``                                      1,023     0
``tx_header``                                    192       0
``status_data``                                  119       0
grants, credits, pending and valid               27        0
``cfg_*``, ``status_select``, ``rst_n``          116       0
``scan_in``, ``scan_out``, ``scan_en``,          48        0
``test_mode``
lane wires (die pin, lane buffer, partition)     0         0
clock trunk, spine and tree                      0         0
other top nets                                   110       18
total                                            2,756     36
================================================ ========= ======

The 2,792 diodes sit on 2,205 nets, 587 of them with two. They take
15,200 um2 (5.44 um2 each) and add 1.08 fF each at the slow corner,
3.0 pF in all.

Layers of the long nets
-----------------------

Wire per layer in mm, from the routed wires of ``lt-eco-2`` (``lt-ant-1``).
The clock trunk and spine are the nets that the clock hook names
``clock_*`` (39 nets, all with the double-width rule); the clock tree is every
other clock net.

======================== ======= ======= ======= ======= =========
nets                     Metal2  Metal3  Metal4  Metal5  TopMetal1
======================== ======= ======= ======= ======= =========
``rx_data``              21.0    130.2   68.9    219.2   0.0
``rx_header``            3.8     19.7    17.0    51.5    0.0
``tx_data``              29.6    253.0   141.2   253.0   0.0
``tx_header``            4.3     46.1    29.1    46.9    0.0
``status_data``          4.4     17.3    11.7    33.1    0.0
lanes, die side          2.1     11.8    1.3     7.4     0.0
lanes, partition side    1.9     9.7     2.0     9.2     0.0
clock trunk and spine    0.1     0.2     3.2     5.6     0.2
clock tree               29.1    33.9    41.0    78.6    36.1
other signal nets        513.3   863.7   752.2   702.1   0.7
======================== ======= ======= ======= ======= =========

The buses run east and west on Metal3 and Metal5, as the floorplan counts
their tracks (Floorplan, Outline), with Metal4 for the drops to the partition
pins. The lane wires are about 45 um long on each side of the lane buffer.
The clock trunk keeps to the plan's Metal5 along the feeder and the spine,
but the trunk up the west margin (``clock_entry_out`` and
``clock_trunk_1_out`` to ``_3_out``, about 450 um each) lies on Metal4, not
on TopMetal1 as the plan has it (Floorplan, Clock tree). TopMetal1 carries
only 158 um of ``clock_tap_top_out`` among these nets. No diode sits on a
clock or lane net in ``lt-eco-2``.

The partition's abstract
------------------------

The partition's abstract, as written by its flow (write_abstract_lef), states
an ANTENNAGATEAREA on 410 of its 411 signal inputs and an ANTENNADIFFAREA on
all 413 outputs, with the partial metal areas and the largest cumulative
ratios inside. Only ``tx_header[47]`` has neither, since nothing inside reads
it, and the router warns of it (ANT-9312). A run-time script read the
partition's routed netlist and the cell LEF, summed the gate area of each
input's loads and the diffusion on each pin's net, and wrote an annotated
copy of the abstract. Its sums equal the abstract's on every pin, except that
seven inputs lose the 2.0154 um2 of the partition's own diode on the net,
since the netlist leaves out physical cells. The annotated copy therefore
adds nothing, and neither it nor its script was used further or committed.

The antenna script
------------------

The top's antenna script, sourced ahead of global routing, now asks the
database for each partition pin on a top net whether its abstract states a
gate or a diffusion area. Pins that state one get nothing, and the others get
the diodes as before. On the clock-tree database of ``lt-ant-7`` it found
3,288 pins with areas and 4 without. Run on the placed top with a copy of the
abstract stripped of its ANTENNAGATEAREA and ANTENNADIFFAREA lines, it found
none with areas and placed 2,760 diodes, the blanket of the earlier script.

Routing without the blanket diodes
----------------------------------

At global routing the router's repair reports the violations that jumpers
cannot cure and repairs them there without diodes in every run. The diodes
come from the repairs during detailed routing, which also insert the jumpers
counted below.

========= ======= ========== ========= ======= ======= =========== ========= =========
run       script  global     detailed  jumpers diodes  vias        wire (m)  detailed
          diodes  route      route                                           route
                  violations diodes
========= ======= ========== ========= ======= ======= =========== ========= =========
lt-ant-3  2,756   89         36        521     2,792   303,343     4.636     8 s
lt-ant-4  0       85         249       1,139   249     299,428     4.633     13 s
lt-ant-5  0       82         553       826     553     309,551     4.621     69 s
lt-ant-6  0       251        54        130     54      375,928     4.690     17 min
lt-ant-7  4       85         221       1,204   225     299,898     4.631     13 s
========= ======= ========== ========= ======= ======= =========== ========= =========

The detailed-route figures of ``lt-ant-3`` are those of the flow's own run
behind ``lt-eco-2``, whose global route it reproduces. Global routing
overflowed by 65 to 74 tracks on 31 to 41 gcell edges in every run, and
every detailed route ended with no router violation and with the router's
antenna check at 0 net and 0 pin violations.

Holding the partition outputs to the upper layers did not pay. On Metal4 and
above the diodes doubled. On Metal5 and TopMetal1 they fell to 54, but the
vias rose by a quarter and detailed routing took 17 minutes instead of 13
seconds. No layer range was adopted, and detailed routing was run for each
variant, since it takes seconds here, where one run was planned.

In ``lt-ant-7`` the router's diodes sit on ``rx_data`` (131), ``status_data``
(30), ``rx_header`` (25), ``scan_out`` (13), other top nets (13),
``tx_data`` (3), ``tx_header`` (2 and the script's 4), ``cfg_replay_timeout``
(2), ``tx_credit_req`` (1) and one lane wire.

Loads and timing
----------------

Net loads at the slow corner from the flow's own extraction of each routed
layout, before the post-route repair, for the flow's run behind ``lt-eco-2``
(script diodes) and ``lt-ant-7``. Timing is the functional mode with the
flow's constraints and that extraction, setup at the slow and hold at the
fast corner. These are not sign-off figures.

============================== ================= =================
figure                         with the diodes   ``lt-ant-7``
============================== ================= =================
pin load, ``rx_data`` (1,024)  19.79 pF          18.89 pF
pin load, ``tx_data`` (544)    9.12 pF           8.05 pF
pin load, ``rx_header`` (192)  3.35 pF           3.18 pF
pin load, ``tx_header`` (107)  3.63 pF           3.43 pF
mean net load, ``rx_data``     105.8 fF          105.2 fF
mean net load, ``tx_data``     249.2 fF          248.0 fF
diode area                     15,200 um2        1,220 um2
worst setup slack              +0.696 ns         +0.990 ns
worst hold slack               +0.063 ns         +0.065 ns
============================== ================= =================

The diodes' own load is small, about 1 fF a net against a mean of 105 to
250 fF, and the wire load stayed within 0.5 pF a bus. The gain in setup slack
was not traced to its paths, and may come from the placement moves that the
diodes forced as much as from their load.

Strict antenna deck
-------------------

The kit's antenna deck counts a net as protected when a diffusion joins it on
any layer. The strict copy (the edit given in the sign-off's closing notes for
this kit, written to the scratch folder) counts a diffusion only from the
layer where it joins, so that a driver inside the partition, which the top's
wires reach only through the partition's upper metal, protects nothing below
that layer. The deck reads the whole flat GDS, partitions included.

========= ============================ =========== =============
run       layout                       violations  worst ratio
========= ============================ =========== =============
lt-ant-2  ``lt-eco-2``                 0           none reported
lt-ant-8  ``lt-ant-7``                 0           none reported
========= ============================ =========== =============

The deck reports only the nets over a limit, so a net's ratio below 200 is
not given. That it can fail was seen on a small GDS of three gates drawn for
the purpose: a gate with 30 um2 of Metal2 and no diffusion on its net (ratio
about 460) failed Ant.b on Metal2 and each layer above, while one with 5 um of
Metal2 and one with 100 um of Metal2 and a diffusion of 1 um2 on its net
passed.

Not checked
-----------

- Sign-off's own ``antenna`` check and the post-route repair were not run on
  ``lt-ant-7``. The top's flow rebuilds the layout from the floorplan with the
  new script, and those run then.
- The partition's routed database behind the abstract was overwritten during
  this work, so the diffusion of its own diodes was checked against the
  abstract alone.
- The layouts were routed from the clock-tree database of the earlier flow
  run, not from a build with the scripts now being changed for the top's scan
  and clock.
- Timing in shift and capture mode was not compared.

Sign-off on the full flow
-------------------------

The runs above stop at the routed layout. In the full flow the top is routed
again by its two post-route repairs, which reroute some 900 nets. A layout
with the new script (``lt-grt-9``, 4 diodes at the partition edges and 72
antenna violations repaired by the router) then failed sign-off's antenna
check after those repairs (``lt-lay-1``)::

  FAIL  antenna      0 of 1 items passed, 58 s
          fail nets: 28 nets break an antenna rule: _00355_ on Metal4 at
          u_port3/scan_in[0] (ratio 308.75, at most 200.00), _00704_ on Metal4
          at u_port2/scan_in[0] (ratio 352.19, at most 200.00), net11686 on
          Metal4 at u_port3/tx_data[11] (ratio 237.60, at most 200.00) and 25 more

The same layout with the blanket diodes (``lt-grt-10``, 2,773 diodes at the
partition edges) passes that check after both repairs (``lt-sta-10``). The
post-route repair routes its nets again without an antenna repair, and the
blanket diodes protect exactly the nets that cross the partition edge. The
release therefore keeps the blanket script; the diode count, about 2,790, and
its 15,200 um2 and 3.0 pF stay as found above. Removing the diodes needs an
antenna repair after each post-route repair, which was not tried. A later check
(``lt-ant-9`` below) found the same 28 nets on ``lt-grt-9`` before the
post-route repairs, so the repairs did not cause them.

Sign-off's check on the banded floorplan
----------------------------------------

The floorplan of e5783b5 places each port's stage in a band over its
partition and each pair merge over its two partitions, so the nets across the
partition edges are short. The runs ``lt-ant-11`` to ``lt-ant-14`` start
from one clock-tree database of the top's flow on that floorplan, the run that
``lt-ant-10`` judges (the shared build on the scripts of 56fd445, blanket
script). Each copies the database with the clock-tree stage's SDC, and runs
global and detailed routing, the final stage and both post-route repairs (functional mode on the sign-off's
parasitics of the routed layout, then shift mode on those of the repaired
one). Sign-off's ``antenna`` check then judges the layout with ``--only
antenna`` and ``-D top_build`` set to the run's folder. The partition's views
were rewritten during this work, so the runs read a copy that matches the
partition in the clock-tree database pin for pin, in shapes and antenna areas.
A first try that started global routing with the mode's SDC in place of the
clock-tree stage's, as the flow does when it finds no database of the stage
before, timed ideal clocks, padded hold with 3,872 buffers and overflowed
global routing. It is not counted below.

========= ===================================================================
run       what was run
========= ===================================================================
lt-ant-9  sign-off's antenna check on the layout of ``lt-grt-9``, before the
          post-route repairs
lt-ant-10 sign-off's antenna check on the top's flow run with the blanket
          script, after both repairs
lt-ant-11 TOP_ANTENNA_DIODES=pins at 8c33fe3, post-route repairs as before
          it (one antenna repair, a route only if it adds a diode)
lt-ant-12 layout of ``lt-ant-11``, both repairs again with the antenna repair
          and routing repeated up to three rounds (8c33fe3)
lt-ant-13 TOP_ANTENNA_DIODES=pins with the partition's gate areas stated again
          for every layer (the script of 77d0c12), repairs as ``lt-ant-12``
lt-ant-14 as ``lt-ant-13`` with the variable unset, scripts of 77d0c12
========= ===================================================================

Cause
~~~~~

Sign-off's check counts the gate area behind a partition input from the pin,
on every layer. The abstract states that area on the one layer through which
the partition's own wiring reaches the gate (Metal5 for ``scan_in[0]`` and
``scan_in[7]``, Metal2 to Metal5 across the other inputs), and the router's
check counts the gate from that layer only. Top wire below that layer, ahead
of such an input, is therefore never checked by the router, and no repair of
the router's touches it. The failing nets are long drops on Metal4 from the
stage band to a pin on Metal2, whose driver joins them only through Metal5.
On ``net13207`` (``u_port3/scan_in[7]``) of ``lt-ant-11``:

=================== ======= ================ =========== ================
check               layer   cumulative ratio limit       verdict
=================== ======= ================ =========== ================
router's            Metal5  611.19           56,916.00   pass
router's            Metal4  not counted
sign-off's          Metal4  322.18           200.00      violated
sign-off's          Metal5  854.77           56,916.00   pass
=================== ======= ================ =========== ================

The 28 nets of ``lt-lay-1`` are of the same kind. Sign-off's check on the
layout of ``lt-grt-9`` before both repairs (``lt-ant-9``) fails the same 28
nets at the same ratios, ``_00355_`` on Metal4 at ``u_port3/scan_in[0]``
(308.75) among them. The blanket diodes passed there only where the route
joins the diode below Metal5. On the banded floorplan one blanket diode is not
joined so: legalisation moved ``top_antenna_344`` 90 um east of
``u_port0/scan_in[7]``, and the route reaches it through Metal5, so
``net7079`` fails at 374.71 on Metal4 (``lt-ant-10``).

In ``lt-ant-13`` the antenna script adds to each of the partition's 410 inputs
with a gate area the same area without a layer, which the router's check
counts on every layer. The router's own repair then protects those nets at
detailed routing, and sign-off's check passes on the routed layout and after
each repair. The router's check now also adds the partition's internal wire
areas from the abstract, which sign-off's leaves out, so it reads
``u_port2/tx_data[165]`` and ``u_port3/tx_data[165]`` at 227.67 and 210.47
against 200 and cannot repair them, since both nets lead into the partition.
Sign-off passes both. Each post-route repair therefore runs all three antenna
rounds on them, and they add nothing.

Results
~~~~~~~

Diodes are counted on each layout's database by origin (the script's
``top_antenna_*``, the router's ``ANTENNA_*``). Jumpers are those that the
router reports inserted, summed over its passes, some of which replace
earlier ones. Setup and hold are the worst slack in ns that the post-route
repair reports before it repairs: functional mode on the routed layout and
shift mode on the functionally repaired one, on the sign-off's parasitics at
the slow and fast corner. They are not sign-off figures. Nets failing are
those of sign-off's antenna check on the routed layout, after the functional
repair and on the final database.

================================ ========= ========= ========= =========
figure                           lt-ant-10 lt-ant-11 lt-ant-12 lt-ant-13
================================ ========= ========= ========= =========
diodes from the script           2,769     4         4         4
diodes from the router, routed   43        109       109       112
jumpers, routing                 702       1,732     1,732     1,758
diodes, functional repair        0         0         0         0
jumpers, functional repair       25        15        15        14
antenna rounds, functional       none      none      0         3
diodes, shift repair             0         0         0         0
jumpers, shift repair            11        2         2         2
antenna rounds, shift            none      none      0         3
diodes on the final database     2,812     113       113       116
nets failing, routed             not run   4         4         0
nets failing, functional repair  not run   4         4         0
nets failing, final              1         4         4         0
functional setup, routed         -0.073    -0.063    -0.063    -0.063
functional hold, routed          +0.060    +0.052    +0.052    +0.052
shift setup, repaired            +1.550    +1.594    +1.594    +1.594
shift hold, repaired             +0.103    +0.105    +0.105    +0.105
================================ ========= ========= ========= =========

The four nets of ``lt-ant-11`` and ``lt-ant-12`` are ``scan_in[7]`` of each
partition, at 233.46 to 322.18 on Metal4, the same at every stage. After the
route of the post-route repair the router's check was clean in both repairs
of ``lt-ant-12``, so the repeated repair ran no round. In the final database
of ``lt-ant-13`` the diodes take 631 um2 (5.44 um2 each) against 15,300 um2 for
the blanket. ``lt-ant-14``, with the default of 77d0c12, reproduces
``lt-ant-13``: the same global route database, the same routed DEF, the same
counts and slacks in both repairs, and sign-off's antenna check passes on the
routed layout, after the functional repair and on the final database::

  PASS  antenna      1 of 1 items passed, 52 s
  SIGNOFF PARTIAL link_top (not signed off): 1 passed; not run: ...

TOP_ANTENNA_DIODES is read from the environment and is not among the settings
that the flow hashes for its stages, so a build folder that has already
routed must have its global route stage redone after the variable changes.
A value other than ``pins`` or ``blanket`` stops the stage, as seen with
``bogus``.

Not checked on the banded floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's other checks (timing, electrical, routing, DRC, LVS) were not run
  on ``lt-ant-13`` or ``lt-ant-14``, and the kit's strict antenna deck was not
  run on any of these layouts.
- Every run starts from one clock-tree database. The layout was not rebuilt
  from the partition views written during this work.
- Only ``lt-ant-10`` stands for the blanket on this floorplan, and the blanket
  was not tried with the gate areas stated again.
- Net loads and capture-mode timing were not compared.
