Top closing: lane row supply and post-route repair
==================================================

These runs close the items of the first whole sign-off (``lt-so-1``) that the
layout can mend: the supply drop in the lane buffer row, and the capacitance,
setup and hold misses that extraction showed after the last repair. Each layout
was built in a scratch folder from the committed scripts, with the partition's
views copied there (identical to the partition's current build).

Supply drop in the lane buffer row
----------------------------------

The row of lane buffers runs along the die's south edge below the four
partitions. Each partition obstructs Metal1 to TopMetal1 from 3.78 um above the
row, so the row's Metal1 rails met the grid only in the 40 um channels and the
margins, about 920 um apart, and VDD dropped by 1.80% at the row's east end.

A TopMetal1 strap cannot reach down to the row: the lowest TopMetal2 strap
begins 8.78 um above the core, and a TopMetal1 pad wide enough for a TopVia2
there would come within 1.64 um of the partitions. Metal5 straps over both
rails, drawn by script with a via stack every 20 um, took the strip's
horizontal tracks, which the lane wires need to reach the partition pins, and
global routing failed (``lt-grt-4``)::

    [WARNING GRT-1285] 464 nets must cross the edge of the area from (36.0, 0.0) to (900.0, 14.4) um,
    but at these settings the router counts 47 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

Metal1 is no routing layer here, and the strip has free room on it: the empty
row between the lane row and the partitions, and the strip between core and
die edge. The grid script now widens the VDD rail there up to 0.34 um short of
each partition (3.8 um in all) and the VSS rail down to 1 um from the die edge
(3.2 um in all), so that the row is fed along its whole length. The rebuilt
layout's global route overflowed on 65 gcell edges, against 274 in the layout
of ``lt-so-1``, and detailed routing ended with no violation.

======== ====================== ============================= =========
run      VDD drop               worst at                      VSS drop
======== ====================== ============================= =========
lt-so-1  1.80% (21.6 mV)        hold14384 (3529.0, 7.2)       pass
lt-ir-1  0.48% (5.7 mV)         FILLER_0_7292 (3505.4, 7.6)   0.25%
======== ====================== ============================= =========

The limit is 1.0% for each rail. ``lt-ir-1`` is the sign-off's ``ir`` and
``grid`` checks on this layout; grid passes, and the TopMetal2 spacing check
of the grid script still finds no pair of wide lines closer than 5 um.

Post-route repair
-----------------

The layout with the new grid (``lt-sta-6``) met setup and hold in every mode
and corner, but 4 pins were over their 300 fF limit on extracted wires, all
partition outputs or repair buffers with long wires across the lane strip::

    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_port0/rx_data[103] 307.9 fF (at most 300),
    u_port0/rx_data[105] 307.4 fF (at most 300)

The repair stage (``flow/link_top/eco.mk``, ``lt-eco-1``) reads the routed
database with the sign-off's extracted parasitics of that layout at the slow
and the fast corner, removes the fill cells, repairs capacitance with a 5%
margin, then setup and hold in functional and test mode, legalises only the
new and resized cells, routes again the nets at their pins, repairs antennas
and fills again. Its timing on the sign-off's parasitics matched sign-off's
within 8 ps before repair (setup +0.206 ns, hold +0.076 ns).

======================== ========= =========
item                     lt-sta-6  lt-sta-7
======================== ========= =========
setup, worst (ns)        +0.205    +0.237
hold, worst (ns)         +0.068    +0.099
pins over 300 fF         4         0
======================== ========= =========

The stage resized 12 cells and added 20 buffers for capacitance, and 108 hold
buffers, although hold was met: the repair pads endpoints whose margin it
judges too narrow for coupling, for up to 0.6% of the area. 261 nets were
routed again, 20 of them with antenna jumpers, and the router ended with no
violation.
