Top scan segment
================

The top's 6,675 registers are swapped for scan flops at the floorplan and
stitched by location after global placement. Each of the eight chains takes a
horizontal band of the north strip, runs east along its southern half and back
west along its northern half, and ends in a lockup latch (``sg13g2_dllrq_1``,
``RESET_B`` tied high, open while the last register's clock is low) that drives
``scan_in`` of ``u_port0``. ``scan_out`` of ``u_port3`` reaches each
``scan_out`` port through an ``sg13g2_and2_1`` with ``test_mode`` and the
port's buffer, both placed beside the pin on the west edge, so the port is
constant in functional mode and needs no exception. ``scan_en`` drives the 6,675
scan enables, the 16 clock gates and the four partitions through a tree of
``sg13g2_buf_4`` in clusters of eight (956 buffers in four levels).

Findings
--------

Nine registers were plain flops again after the floorplan: the floorplan's
timing repair had sized scan flops whose scan pins were still open to the
plain cell of the same function. The stitch script swaps any plain register
found at global placement before it orders the chain; all 6,675 are then in
the chains (6,651 before).

The first gate was placed beside ``u_port3`` and drove the chain of buffers that
synthesis had left on the way to the west edge. Functional mode holds that net
constant, so the repairs sized its port buffer down to ``sg13g2_buf_1``, and
the routed design broke the capacitance limit in shift and capture mode
(``rebuffer7167/X`` 663 fF against 600 fF, run ``lt-sta-1``; 499 fF against
300 fF after a first move, run ``lt-sta-3``). The buffers on the way are now
removed and the gate and the port buffer stand at the pin, so the long net is
the one from ``u_port3``, which the repairs see and buffer. In the whole run
``lt-so-1`` no capacitance miss lies on these ports. One rebuild after it had
the repairs move the buffer of ``scan_out[6]`` 1.2 mm from its pin (312 fF), so
the hook that follows the placement repairs now puts the buffers and gates back
beside their pins; run ``lt-sta-5`` has no miss on them.

Not checked here: a shift simulation through the chains, which the top
testbench does not run yet.
