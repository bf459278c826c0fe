Top routing
===========

The top routes signals on Metal2 to TopMetal1. Global routing ran in about
10 seconds and detailed routing in under a minute for the whole die, so each
change below was judged by a full run to the final database.

Congestion at the partition edges
---------------------------------

With the global router's adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, 3,884 tracks overflowed (run ``lt-grt-1``), nearly all in the 100 um of
the north strip right above ``u_port1`` and ``u_port2``, on Metal2 (1,848) and
Metal3 (1,310). A lower placement density (0.60 for 0.85, ``lt-grt-2``) moved
little: 3,485. Each partition has about 700 pins on its north edge, 505 of
them on Metal2, about one a micron, while Metal2 at 0.48 um pitch with an
adjustment of 0.65 gives 0.73 tracks a micron. With 0.25 on Metal2 and Metal3
(``lt-grt-3``) 38 tracks overflowed, and detailed routing ended with no
violation.

Supply rails against the partition
----------------------------------

The first detailed route left 477 shorts on Metal1 (``lt-route-1``), all on
the west edge of ``u_port0`` at x = 30.24 um: the rows of the west margin ran
up to the partition, whose abstract covers Metal1 to its edge, and their rails
touched it. The rows now stop 0.96 um short of the partitions, and the router
ends with no violation (``lt-route-2``).

Lane ports
----------

The lane ports first ran straight from the die edge into the partition pins,
since no rows lay below the partitions. Sign-off failed ``port_buffers`` on all
512 lane ports (``lt-sta-2``), and the hold margins of the lane inputs and
outputs added up to about 0.04 ns, so that no clock arrival at the partitions
met both at both corners (lane output hold -0.022 ns at the fast corner). The
partitions now stand a row higher, one row below them holds a buffer for each
lane port, and global placement keeps out of that row until the buffers are
placed at their ports. After global routing the lane hold slack is +0.14 to
+0.17 ns at the inputs and +0.22 to +0.23 ns at the outputs (``lt-grt-4``).

Nets named like cells
---------------------

The hooks first named each new net after the buffer that drives it. Sign-off's
extraction then left 785 nets with "no or partial parasitics" (``lt-sta-1``),
among them every net of the clock delay buffers, although its routing check
found no open, and its netlist reader stopped on ``clock_delay_divider_1``, a
net and a cell of one name. With the nets named apart (suffix ``_out``) the
``parasitics`` check passes on all 34,075 loaded nets (``lt-so-1``).

Antennas
--------

The partition's abstract gives no gate area, so a diode (``sg13g2_antennanp``)
stands beside each partition input on the north edge and beside each top cell
that a partition output drives: 2,794 in the final database. The flow's
antenna repair then reports no violation, and sign-off's ``antenna`` check
passes. The stricter copy of the kit's antenna deck was not run.

Not done
--------

No metal fill was added: the fill is filler cells only (``sg13g2_fill_1`` and
``_2``, no decap). The kit's density rules were not run.
