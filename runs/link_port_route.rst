Partition routing and routed timing
===================================

Signals route on Metal2 to Metal5. The routing tracks are put on the cells'
grid, 0.48 um across and 0.42 um up on Metal1 to Metal5, in place of the
platform's tracks. Global routing keeps Metal2 and Metal3 freer, with
adjustments of 0.65 and 0.5, and 0.15 on Metal4 and Metal5. Antennas are
repaired with diodes after global routing and again after detailed routing.
Fill cells without decap are placed after detailed routing, and the GDS is
streamed from the final DEF with the two SRAMs' layouts from the kit merged
in.

Global route
------------

Run ``lp-grt-1`` (commit 3304550) ended with one gcell edge over its adjusted
capacity by one track, with free tracks left on it, and no overflow on real
capacity. Usage was 49.6% on Metal2, 26.5% on Metal3, 41.2% on Metal4 and
10.6% on Metal5, and the busiest area (547 to 576 um across, 1022 to 1051 um
up) was at 88% of what detailed routing can fill. Repair on the global routes
found no setup miss (worst +0.759 ns at slow) and added 80 hold buffers for
the SRAM data inputs. Nine antenna nets got diodes.

On the placement of commit 6e55c4b (``lp-grt-2``) three gcell edges ended
over their adjusted capacity by four tracks in all, again with free tracks,
setup was +0.652 ns, and 33 hold buffers and seven diodes were added.

Detailed route
--------------

Run ``lp-route-1``: 326 router violations after the first pass, 44 after the
fifth, then 70 antenna nets repaired and routed again to 0 violations and 0
antenna nets. The whole route took about 4 s of wall time at 6 threads.
``lp-route-2`` went from 354 violations to 0, with 82 antenna nets repaired.

Routed timing
-------------

``make route-check`` reads each mode's constraints in a session of its own
for each corner, with the tree marked as built, and extracts the routed wires
with the platform's rules at their nominal values. It also runs the floorplan
and scan checks again on the final database. A route check fails on hold or
setup slack under 0, on a broken slew, capacitance or fanout limit, and on
hold buffers taking 8% of the cell area or more. ``make route-check-case``
breaks all three with ``tests/cases/route_bad.tcl`` (0.5 ns of hold
uncertainty, a fanout limit of 4, and 6,000 cells renamed as hold buffers) and
passes only if the checks fail: on the final database of commit 6e55c4b they
read -0.263 ns of hold, the fanout violations, and 10.02% of the area in hold
buffers.

The first reading (``lp-check-1``) showed hold at -0.375 ns into
``u_replay_hi.u_macro/A_DIN[23]``, a path with no wire delay at all. The
extraction had not reached the timer (LPN-0014). With ``-for_timing`` on the
extraction the layout of commit 3304550 read as in ``lp-check-2``, and that of
commit 6e55c4b as in ``lp-check-3``:

======= ====== ========== ========== ========== ==========
mode    corner setup (ns) hold (ns)  setup (ns) hold (ns)
\       \      lp-check-2 lp-check-2 lp-check-3 lp-check-3
======= ====== ========== ========== ========== ==========
func    slow   +0.738     +0.148     +0.625     +0.187
func    fast   +2.404     +0.068     +2.370     +0.077
shift   slow   +3.164     +0.148     +2.982     +0.187
shift   fast   +3.513     +0.068     +3.437     +0.077
capture slow   +3.164     +0.148     +2.982     +0.187
capture fast   +3.513     +0.068     +3.437     +0.077
======= ====== ========== ========== ========== ==========

No total negative slack in either. The worst setup path at slow ends at
``u_replay.timed_out``, and the worst hold paths at both corners end at the
replay SRAMs' data and address inputs, whose hold time is 1.0 ns at the slow
corner. No slew, capacitance or fanout limit is broken.

The cell area is 583,344 um2 without fill, diodes and macros, 54% of the core
with the macros.
