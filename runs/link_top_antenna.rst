Top antenna diodes
==================

The top's routed layout of ``lt-eco-2`` carries 2,792 antenna diodes
(sg13g2_antennanp), 2,756 of them placed by the top's antenna script before
global routing and 36 by the router's antenna repair. The script put a diode
beside each partition input on the north edge and beside each top cell that a
partition output drives, on the grounds that the partition's abstract states no
gate or diffusion area. The abstract does state them, and the router's check
reads them, so the blanket diodes are not needed. The script now places a
diode only on a partition pin whose abstract states neither area. With the
current abstract that is ``tx_header[47]`` of each partition (4 diodes), and
the router's repair adds the rest: 225 diodes in all on the rebuilt layout
(``lt-ant-7``). The kit's antenna deck in its strict form finds no violation
on either layout, and the router's check stays at 0.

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
antenna repair after each post-route repair, which was not tried.
