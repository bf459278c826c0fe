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

The next sign-off run (``so-1``) failed ``electrical`` on ``port_buffers``:
the eight gates drove their ports directly, since the stitch comes after the
flow has buffered the ports. Each gate now drives ``scan_out`` through an
``sg13g2_buf_4`` placed under the port. The gate and the buffer are marked
dont_touch, because the flow's functional constraints make ``scan_out``
constant and repair would otherwise fold them away.

Results
-------

Placement runs ``lp-place-1`` (commit 3304550, gate only, with the routing
tracks already on the cells' grid) and ``lp-place-2`` (commit 6e55c4b, gate
and buffer):

======= ================ ================ ===============
mode    setup lp-place-1 setup lp-place-2 hold lp-place-2
======= ================ ================ ===============
func    +0.937           +0.867           -0.408
shift   +3.151           +2.979           -0.408
capture +3.151           +2.979           -0.408
======= ================ ================ ===============

Figures are the worst slack in ns at the slow corner, on estimated wires and
ideal clocks (hold was -0.406 ns in ``lp-place-1``). The placed figures before
the change were +0.861 ns setup and -0.40 ns hold in ``func``. Hold is repaired after the clock tree. ``make equiv`` proves the
placed netlist equal to the RTL with ``scan_en`` at 0 and the scan outputs
left out, as before.
