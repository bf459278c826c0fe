Partition scan outputs in functional mode
=========================================

Each of the eight scan chains ended in a lockup latch that drove its
``scan_out`` port directly. The functional constraints then needed a false
path to ``scan_out*``, justified by the reasoning that only the next chain's
scan input reads it and that input is deselected while ``scan_en`` is 0.

Change
------

The stitch script now puts an ``sg13g2_and2_1`` between each lockup latch and
its ``scan_out`` port, with ``test_mode`` on the other input
(``SCAN_OUT_GATE``). With ``test_mode`` at 0 by case analysis, ``scan_out``
is constant in the ``func`` mode and has no timed path, so the false path was
removed. Shift and capture hold ``test_mode`` at 1 and time the latch through
the gate. ``check_floorplan`` traces each chain to the gate and checks that its
second input is ``test_mode``. Its bad case ties chain 0's gate high instead,
and the check fails on it (``make check-floorplan-case``).

The first full sign-off run stopped in the netlist reader: the stitch script
had given the ``scan_en`` tree's buffers and nets, and the lockup latches'
ties and nets, the same names. The nets now carry names of their own
(``scan_en_LEVEL_INDEX``, ``scan_lockup_high_CHAIN``).

Results
-------

Placement run ``lp-place-1`` (commit 3304550, which also puts the routing
tracks on the cells' grid):

======= ============== =============
mode    setup WNS (ns) hold WNS (ns)
======= ============== =============
func    +0.937         -0.406
shift   +3.151         -0.406
capture +3.151         -0.406
======= ============== =============

The placed figures before the change were +0.861 ns setup and -0.40 ns hold in
``func``. Hold is repaired after the clock tree. ``make equiv`` proves the
placed netlist equal to the RTL with ``scan_en`` at 0 and the scan outputs
left out, as before.
