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

Detailed route
--------------

Run ``lp-route-1``: 326 router violations after the first pass, 44 after the
fifth, then 70 antenna nets repaired and routed again to 0 violations and 0
antenna nets. The whole route took about 4 s of wall time at 6 threads.

Routed timing
-------------

``make route-check`` reads each mode's constraints in a session of its own
for each corner, with the tree marked as built, and extracts the routed wires
with the platform's rules at their nominal values.

The first reading (``lp-check-1``) showed hold at -0.375 ns into
``u_replay_hi.u_macro/A_DIN[23]``, a path with no wire delay at all. The
extraction had not reached the timer (LPN-0014). With ``-for_timing`` on the
extraction the same layout reads as below (``lp-check-2``).

======= ====== ============== ============== =============
mode    corner setup WNS (ns) hold WNS (ns)  TNS (ns)
======= ====== ============== ============== =============
func    slow   +0.738         +0.148         0
func    fast   +2.404         +0.068         0
shift   slow   +3.164         +0.148         0
shift   fast   +3.513         +0.068         0
capture slow   +3.164         +0.148         0
capture fast   +3.513         +0.068         0
======= ====== ============== ============== =============

The worst setup path at slow ends at ``u_replay.timed_out``, and the worst
hold paths at both corners end at the replay SRAMs' data and address inputs,
whose hold time is 1.0 ns at the slow corner. No slew, capacitance or fanout
limit is broken.

The cell area is 583,558 um2 without fill, diodes and macros, 54% of the core
with the macros.
