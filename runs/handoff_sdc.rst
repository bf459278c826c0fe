Hand-off constraints
====================

The constraints of both levels count their port budgets from the mean clock
arrival at the level's registers, through ``at_mean_arrival`` of the sign-off
installation, which names the register nearest the mean as a reference pin.
Chip integration cannot source that helper, so ``make handoff`` writes one
SDC for each level, mode and corner (``link_port.func.slow.sdc`` and so on)
in which every budget is a plain ``set_input_delay`` or ``set_output_delay``
on the clock, with the arrival at that reference pin taken into the number.
The budgets are not moved into ``set_clock_latency``. Every other line of the
level's SDC is kept as it stands, comments and reasons included, and
``set_propagated_clock [all_clocks]`` is added, because the numbers hold only
on the built tree.

This record covers run ``ho-1``: ``make handoff`` on the partition of
``so-5`` and the top of ``lt-eco-2``, with the parasitics and reports of the
sign-off runs ``so-5`` and ``lt-so-4``, and the constraints as committed at
9eadb6c.

Conversion
----------

``scripts/handoff_sdc.tcl`` reads the hand-off netlist and one corner's
sign-off SPEF, sources the level's SDC with the tree marked as built, and reads
the early and late arrival of the rising clock edge at the reference pin that
the helper chose. The sign-off's timer takes a reference pin's late arrival
for every ``-max`` delay and its early arrival for every ``-min`` delay, in
and out, without any credit for a clock path that the reference register
shares with the port's own register. The plain delays follow that rule:

============ ================================
delay        plain value
============ ================================
input -max   budget + late arrival
input -min   budget + early arrival
output -max  budget - late arrival
output -min  budget - early arrival
============ ================================

A line that uses the helper in any other way stops the script, so that a new
construct in a level's SDC cannot pass unconverted. The arrivals at the slow
corner were 1.4605 and 1.6142 ns for the partition and 3.4374 and 3.7993 ns
for the top in ``func`` (3.4344 and 3.7959 ns on ``clk_scan``).

Two earlier versions failed the check below. The first took, for outputs, the
early arrival with -max and added the common clock path credit, as the layout
tool's own timer treats a reference pin. Shift and capture setup then came
out 108 ps under sign-off's at the partition and 230 ps under at the top, both
on a ``scan_out`` path, whose report in sign-off shows the late arrival and no
credit. The second ran the conversion at global scope, where its own
``budget`` overwrote the variable of the top's scan SDC, so that the outputs
lost their 16 ns budget and the top's shift setup read 16.27 ns. The
conversion now runs inside a procedure.

Check
-----

Each of the 18 files was read alone, once, in a session of the hand-off
netlist and the SPEF of its corner, with nothing else sourced (the top with
``link_port.CORNER.lib`` for the partitions):

.. code-block:: tcl

   foreach lib $::env(LIBS) { read_liberty $lib }
   read_verilog $::env(NETLIST)
   link_design $::env(DESIGN)
   read_spef $::env(SPEF)
   read_sdc $::env(SDC)
   set_propagated_clock [all_clocks]
   check_setup -verbose -unconstrained_endpoints
   report_worst_slack -max -digits 4
   report_worst_slack -min -digits 4

Worst slack against the sign-off run's figure for the same mode and corner
(``so-5`` for the partition, ``lt-so-4`` for the top), in ns:

========= ======= ====== ============= ======= ======== ======= ======== =======
level     mode    corner unconstrained setup   sign-off hold    sign-off diff ps
========= ======= ====== ============= ======= ======== ======= ======== =======
link_port func    slow   0             0.4600  0.4609   0.2028  0.2024   -0.9, 0.4
link_port func    typ    0             1.7377  1.7378   0.1369  0.1367   -0.1, 0.2
link_port func    fast   0             2.3926  2.3926   0.0461  0.0459   0.0, 0.2
link_port shift   slow   0             3.0656  3.0648   0.2028  0.2024   0.8, 0.4
link_port shift   typ    0             3.3261  3.3255   0.1369  0.1367   0.6, 0.2
link_port shift   fast   0             3.4783  3.4781   0.0462  0.0460   0.2, 0.2
link_port capture slow   0             3.0656  3.0648   0.2028  0.2024   0.8, 0.4
link_port capture typ    0             3.3261  3.3255   0.1369  0.1367   0.6, 0.2
link_port capture fast   0             3.4783  3.4781   0.0461  0.0459   0.2, 0.2
link_top  func    slow   1             0.2375  0.2364   0.3055  0.3062   1.1, -0.7
link_top  func    typ    1             1.9432  1.9437   0.1695  0.1694   -0.5, 0.1
link_top  func    fast   1             2.4627  2.4627   0.0950  0.0950   0.0, 0.0
link_top  shift   slow   1             0.2686  0.2673   0.3025  0.3031   1.3, -0.6
link_top  shift   typ    1             1.4381  1.4380   0.1682  0.1681   0.1, 0.1
link_top  shift   fast   1             2.1691  2.1695   0.0948  0.0948   -0.4, 0.0
link_top  capture slow   1             0.2686  0.2673   0.3025  0.3031   1.3, -0.6
link_top  capture typ    1             1.4381  1.4380   0.1682  0.1681   0.1, 0.1
link_top  capture fast   1             2.1691  2.1695   0.0948  0.0948   -0.4, 0.0
========= ======= ====== ============= ======= ======== ======= ======== =======

Every figure lies within 1.3 ps of sign-off's. The small differences remain
from reading the netlist instead of the layout: the netlist has no antenna
diodes, whose pins the SPEF names.

The one unconstrained endpoint of the top is ``axi_aclk``, the forwarded
clock's own pin, which carries ``clk_axi_out`` and no data. The top's own SDC
leaves it unconstrained in the same way in such a session. It is listed here,
not mended, because the hand-off SDC keeps the source's lines.

The check was seen to fail once on a bad input: with the two lane output lines
removed from ``link_top.func.slow.sdc``, the same session reported 257
unconstrained endpoints (``axi_aclk`` and the 256 ``lane_tx_data_*`` bits).

Not run
-------

The check ran on the databases of ``so-5`` and ``lt-eco-2`` only. It is a
one-time look and is not part of ``make signoff`` or ``make handoff``, so the
files that the release run will write are not checked this way.
