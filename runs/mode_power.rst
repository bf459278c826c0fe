Idle and scan shift power
=========================

Sign-off computes the power of each level on the sustained workload only. Two
more figures are given for each level and release: idle power, with the four
links trained and no fabric or AXI4-Lite request, and scan shift power at the
25 MHz scan clock. Both are computed by ``make mode-power`` on the final
netlists and typical-corner parasitics that sign-off wrote for a build, from
simulations of their own.

Method
------

Both simulations run in the simulator, as the scan shift check does, on
link_top's final netlist with the final netlist of link_port under each of
the four instances, the kit's cell models and the kit's SRAM models. Timing
checks are off and cell delays are zero, so glitch power is left out, as in
sign-off's workload figure. Registers start from a random state, as at
power-up, because a register that no reset reaches would otherwise stay
unknown in four states and record no toggles.

``scripts/idle_power_tb.sv`` asserts both resets for their minimum length and
lets each port train against a far end of the testbench's reference model on
its lanes. The fabric inputs stay low, the fabric outputs are ready, and the
AXI4-Lite channels stay idle, so the configuration registers keep their
reset values. All
four links must be up before cycle 4,000. The simulator records activity from
cycle 4,000 for 4,000 core cycles (30.0 us at 7.5 ns). The bench fails if a
fabric output is valid or a far end leaves its up state in that window.

``scripts/shift_power_tb.sv`` holds ``test_mode`` and ``scan_en`` high, the
resets inactive and every functional input low, and clocks ``clk_core`` at
40 ns. A random bit enters each chain at every falling edge. The chains are
first flushed for the longest chain plus 8 cycles, and the record then covers
twice the longest chain plus 16 cycles. The chain lengths are those that the
own checks traced in the same build (``checks/scan/chains.args``). In the
window the bench compares every bit at ``scan_out`` with the bit that entered
that many cycles before, so the recorded data is shown to pass through every
chain.

``scripts/mode_power.tcl`` runs in OpenROAD's timer. It reads the typical
Liberty of the cells and SRAMs, the level's final netlist, the level's
typical SPEF and the mode's constraints (``func`` for idle, ``shift`` for
shift). At the top, each partition instance is a flat copy of link_port's
final netlist with link_port's SPEF read under its path (``read_spef
-path``), so the partitions are counted from their own simulation inside the
top and not from the partition's timing view.

The simulator's record (SAIF) holds the nets of each module and no cell pins,
and ``read_saif`` annotated only the 824 ports of link_port from it. The
script therefore reads the record itself and sets each net's toggle rate and
duty on every cell pin of that net. The clocks are deleted after the
constraints are read. The timer would otherwise give every pin of a clock
network the clock's full activity, also behind a closed clock gate, which
would hide what gating saves in release 1.2. The recorded activity is used on
the clock network instead, as sign-off does. Loads, drivers and case values
of the constraints stay.

The script prints the total, internal, switching and leakage power, and at the
top the share of each partition instance and the top's own remainder. It
fails when fewer than 95% of the cell pins are annotated, when an input is
missing or empty, when a line of the record is not parsed, when the record
holds no net of the scope, or when the recorded window differs from the
bench's.

Commands
--------

Each target takes the build folder as ``MODE_POWER_BUILD``, whose
``signoff/link_port``, ``signoff/link_top`` and ``checks/scan`` are read, and
writes to ``MODE_POWER_DIR``.

========================= =====================================================
target                    runs
========================= =====================================================
``mode-power``            both simulations, then the four power runs
                          (``link_port.idle``, ``link_port.shift``,
                          ``link_top.idle``, ``link_top.shift``)
``mode-power-check``      the power script on sign-off's own workload activity
                          of link_port, against its ``power_mw`` within 2%
``mode-power-case``       the power script on three bad inputs, each of which
                          must make it fail
========================= =====================================================

Release 1.1 was run at commit 8250eeb as run mp-3, from a clean export of that
commit, with 4 threads::

  make -f scripts/checks.mk mode-power mode-power-check mode-power-case \
    MODE_POWER_BUILD=<the build folder of rel-3> MODE_POWER_DIR=build/modepower/mp-3 \
    CHECKS_BUILD=build/modepower/mp-3/checks

The build is rel-3's, made from commit 049fd0e.

Check against sign-off
----------------------

On sign-off's workload activity of link_port, which sets every pin, the
script gave 29.598 mW against sign-off's 29.599 mW (run mp-3)::

  annotated 99.72 % of 88808 cell pins (at least 95), 245 not
  total_mw 29.598
  reference power_mw 29.599, difference -0.003 % (at most 2)
  mode-power link_port func: PASS

The same script was also run by hand in the place and route tool, with two
small procedures standing in for the timer's per-pin calls that sign-off's
activity file uses and that tool lacks. It gave 22.55 mW on that activity,
23.8% below sign-off, and 10.16 mW on the idle record against 15.38 mW. The
switching power agreed in both, and the difference lies in the registers'
internal power. The power step therefore runs in OpenROAD's timer. Those two
procedures are not kept.

The three bad inputs under ``tests/cases`` stopped the script as follows
(run mp-3)::

  FAIL only 0.01 % of pins annotated
  FAIL unparsed line in .../tests/cases/bad_mode_power.saif: (u_control\.init_flag (T0 3000000) (T1 0) (TX
  FAIL input missing or empty: '.../checks/cases/missing.spef'

The first is a well-formed record of three nets, the second a record cut off
in a net's line, the third a parasitics file that does not exist.

Release 1.1
-----------

Run mp-3, typical corner (1.20 V, 25 C). The partition's figures are those of
``u_port0`` in the top's simulation, read with link_port's own constraints.
The workload figures are sign-off's, from rel-3.

========================= ========== ========== ========== ========== ===========
figure                    total (mW) internal   switching  leakage    pins
                                     (mW)       (mW)       (mW)       annotated
========================= ========== ========== ========== ========== ===========
link_port idle            15.382     12.844     2.530      0.0077     99.72%
link_port shift           20.703     16.239     4.456      0.0078     99.72%
link_port workload        29.599     23.617     5.975      0.0077     100%
link_top idle             79.613     66.139     13.433     0.0409     99.79%
link_top shift            113.134    85.121     27.971     0.0416     99.79%
link_top workload         160.340    not split
========================= ========== ========== ========== ========== ===========

========================= ============== ============== ============== ==============
top share (mW)            u_port0        u_port1        u_port2        u_port3
========================= ============== ============== ============== ==============
idle                      15.381         15.381         15.381         15.381
shift                     21.026         20.967         20.876         20.923
========================= ============== ============== ============== ==============

The top's own share is 18.089 mW in idle and 29.342 mW in shift, against
41.9 mW on the workload. Sign-off's workload figure of the top counts each
partition at its own 29.6 mW run, so its split into internal and switching
power covers the top's own cells only.

Idle takes 52% of the partition's workload power and 50% of the top's,
because in release 1.1 most registers are clocked in every cycle whether or
not they load (see the power breakdown record). In shift nearly
every net toggles in about half the cycles, at 25 MHz against the core
clock's 133 MHz, which gives 70% of the workload power at both levels. In the
top's shift run the partitions take 0.17 to 0.32 mW more than link_port alone,
because their pins are driven by the top's own cells and wires rather than by
the constraints' drivers and loads.

Neither shift figure exceeds the workload's (29.6 mW in the partition,
160.3 mW at the top), so no static IR drop was computed at shift power.
Sign-off's static drop at the workload is 0.028% in the partition (limit
2.0%) and 0.255% at the top (limit 1.0%).

Run times of mp-3, one target at a time at 4 threads:

========================= ==========
step                      seconds
========================= ==========
idle simulation           9
link_port idle power      13
link_top idle power       57
shift simulation          33
link_port shift power     13
link_top shift power      57
``mode-power`` in all     183
``mode-power-check``      9
``mode-power-case``       16
========================= ==========

The largest process took 1.7 GB.

Open points
-----------

- The timer reports 245 pins of link_port (0.28%, and 980 at the top) as
  unknown whatever activity is set on them. They are the SRAMs' read data
  outputs (both ports of the replay buffer, port A of the ledger) and the data
  inputs of the read data registers behind them. Their power is counted at
  no activity. The same pins show in the check against sign-off, whose total
  the script reproduces.
- In idle, 723 pins of link_port are unknown in the simulation for more than
  half the window, mostly the replay buffer's and the ledger's read data
  registers and the logic behind them, because those SRAM words are never
  read in idle. In shift, 64 pins are. An unknown net records no toggles,
  which is what a register that holds would show.
- Glitch power is not counted, since cell delays are zero.
- The idle bench leaves the route table unprogrammed and the configuration
  registers at their reset values, since idle needs no AXI4-Lite access. What
  the links exchange without requests was not itemized.
- The shift bench takes the chain lengths from the own checks' trace of the
  same build, so ``make own-checks`` must have run there first. The trace
  reads the flow's database, and the simulation reads sign-off's netlist. They
  agree on rel-3, since all 8 chains passed the bit compare.
- The simulator's record starts at a time given in its precision (10 ps). The
  script fails if the recorded window differs from the bench's, so a change of
  precision stops the run and does not give a wrong figure.
- The partition's idle and shift figures come from ``u_port0`` inside the top.
  No bench drives link_port alone.
- Only the typical corner was computed.

Release 1.2
-----------

Run ``mp-4``: ``make mode-power mode-power-check mode-power-case``, part of
``make signoff`` in run ``rel-5`` (commit bd4c4dc), on that run's final
netlists and typical parasitics. All four links were up at cycle 241; the
idle window held no fabric beat and no link-down sample. The shift window
passed its bit-by-bit compare on all eight chains. ``mode-power-check``
reproduced sign-off's 19.176 mW workload power of link_port within 0.004%,
and ``mode-power-case`` failed on its three bad inputs, as it must.

========== ====== ========== ============= ============== ============ ==========
level      mode   total (mW) internal (mW) switching (mW) leakage (mW) annotated
========== ====== ========== ============= ============== ============ ==========
link_port  idle   7.463      5.815         1.640          0.0081       99.74%
link_port  shift  21.334     16.623        4.703          0.0082       99.74%
link_top   idle   34.507     26.529        7.935          0.0433       99.81%
link_top   shift  117.037    87.675        29.318         0.0438       99.81%
========== ====== ========== ============= ============== ============ ==========

At the top the partitions take 7.462 mW each in idle and 21.46 to 21.59 mW
in shift, and the top's own cells 4.658 mW and 30.928 mW. Idle power fell
from 15.38 to 7.46 mW in the partition and from 79.61 to 34.51 mW at the top.
Shift power rose slightly (20.70 to 21.33 mW in the partition) and now
exceeds the workload's at both levels, because the gates stand open in test
mode and every register shifts. The static drop at shift power was computed
later with the shift activity on the same layouts (run ``mp-5``, below).

Static drop at shift power
--------------------------

``make shift-ir`` computes the static IR drop of each level at scan shift
power on the level's final layout, from the same shift record and typical
parasitics as the shift power figure. It runs one level at a time. The power
script is run again on the shift record with ``INSTANCE_POWER`` set, so that
it also writes the total power of each instance (internal, switching and
leakage) to a table. At the top each partition instance is one row, the sum of
its own cells in the top's simulation.

``scripts/shift_ir.tcl`` then runs in OpenROAD on the level's final database
from sign-off (``signoff/LEVEL/layout/final.odb``). It sets the layer
resistances of the kit's technology LEF, 1.2 V on ``VDD`` and 0 V on
``VSS``, and each instance's power from the table. The sources are placed as
sign-off places them when its configuration names none: the block pins of the
net on their highest layer, which is TopMetal1 in the partition (51 shapes on
``VDD``, 54 on ``VSS``) and TopMetal2 at the top (41 on each). Pins on lower
layers are kept as plain wires. The worst drop of each net is read from the
solver's voltage at every pin of the net, and is printed in mV and in percent
of 1.2 V against the level's share of the 3% per rail (2.0% in the partition,
1.0% at the top).

At the top the partitions are macros that carry their shift power, which the
solver draws at their TopMetal1 supply pins. The top's database holds
link_port as its abstract view, without the partition's grid or cells, so a
flat analysis is not possible there. The drop inside the partition is the
partition's own share and is computed on link_port's layout, which matches
the split of the limit between the levels.

The drop runs in OpenROAD because the place and route tool does not read the
database that sign-off writes (its schema is older than the one that the
tool reads).

The script fails on a missing or empty input, a power run that did not pass,
a table whose sum differs from the run's total by more than 0.1%, a line of
the table or of the voltage file that is not parsed, a table instance that the
database lacks, more than 5% of the database's cells (fill cells aside) left
without power, a net that is not solved, and a drop above the share.

========================= =====================================================
target                    runs
========================= =====================================================
``shift-ir``              the power script with the instance table, then the
                          drop, for link_port and then link_top
``shift-ir-check``        the drop of link_port on sign-off's own workload
                          power (``power/instances.tsv``), against its
                          ``ir_drop_mv`` within 2% or 0.005 mV
``shift-ir-case``         the drop on two bad inputs, each of which must make
                          it fail
========================= =====================================================

The targets take the build folder as ``MODE_POWER_BUILD`` and the shift
record as ``SHIFT_IR_RECORD`` (``MODE_POWER_DIR/shift`` by default, where
``mode-power`` left it), and write to ``SHIFT_IR_DIR``. They run at 2 threads
(``SHIFT_IR_THREADS``). ``make power-reports`` runs all three after
``mode-power``, so that the release run of ``make signoff`` writes them.
``shift-ir-case`` reads the partition's table from ``shift-ir``.

Trial on release 1.2's layouts
------------------------------

Run ``mp-5``, on the build of ``rel-5`` (commit bd4c4dc) and the shift record
that ``mp-4`` left in it, with the scripts of this commit, one level at a
time at 2 threads::

  make -f scripts/checks.mk shift-ir shift-ir-check shift-ir-case \
    MODE_POWER_BUILD=<the build folder of rel-5> \
    SHIFT_IR_RECORD=<the build folder of rel-5>/checks/mode_power/shift \
    SHIFT_IR_DIR=build/shiftir/mp-5.final CHECKS_BUILD=build/shiftir/mp-5.final/checks

The power runs gave mp-4's figures again (21.334 and 117.037 mW, with 99.74%
and 99.81% of cell pins annotated), and every cell of the database took a
power from the table. Typical corner, 1.20 V:

=========== ====== =========== ================ ================ =======
level       net    power (mW)  drop at shift    drop at the      share
                               power            workload
=========== ====== =========== ================ ================ =======
link_port   VDD    21.334      0.293 mV, 0.024% 0.254 mV, 0.021% 2.0%
link_port   VSS    21.334      0.367 mV, 0.031% 0.270 mV, 0.023% 2.0%
link_top    VDD    117.037     0.838 mV, 0.070% 4.215 mV, 0.351% 1.0%
link_top    VSS    117.037     0.790 mV, 0.066% 2.965 mV, 0.247% 1.0%
=========== ====== =========== ================ ================ =======

The workload column is the script's drop on sign-off's own instance power of
``rel-5`` (19.18 and 103.68 mW, below), which agrees with sign-off's logs of
that run (0.254, 0.270, 4.22 and 2.96 mV). The top's figures hold each partition at 21.46 to 21.59 mW in
shift, against 19.18 mW on the workload. Both levels added give at most 0.10%
of the 3% per rail.

In the partition the drop rises with the power, a little more on ``VSS``
(36%) than on ``VDD`` (15%), and the worst pins lie under the north edge
(618.7, 1772.8 um on ``VDD``, 684.9, 1776.8 um on ``VSS``). At the top the
drop at shift power is a fifth of the workload's. The workload's worst pin
lies in the lane buffer row under the partitions (1290.0, 7.6 um), whose lane
wires switch at the core clock there. In shift every functional input is
held low, and the top's own cells within 20 um of the south edge take 0.11 mW
against 0.64 mW on the workload (a count by hand from both instance tables).
The worst ``VDD`` pin is still in that row (1255.4, 7.6 um), and the worst
``VSS`` pin lies in the north strip (1563.1, 1954.3 um). The drop at shift
power therefore is not the workload's scaled by the power, which would give
0.40% at the top.

``shift-ir-check`` on sign-off's workload power of link_port (run mp-5)::

  VDD worst drop 0.254 mV, 0.0212 % of 1.20 V (share 2.0 %), over 208446 pins, ...
  VSS worst drop 0.270 mV, 0.0225 % of 1.20 V (share 2.0 %), over 208443 pins, ...
  reference ir_drop_mv 0.270, worst here 0.270, difference +0.000 mV (at most 2 % or 0.005 mV)
  shift-ir-check: PASS

The same comparison at the top was run by hand only, on sign-off's instance
table of link_top with each partition row set to 19.176 mW (sign-off's
default for a hardened block, its own run's power). It gave 4.215 mV on
``VDD`` and 2.965 mV on ``VSS`` against sign-off's 4.215 mV (run mp-5).

The two bad inputs of ``shift-ir-case`` stopped the script as follows (run
mp-5)::

  FAIL unparsed line 4 in bad_shift_ir.tsv: u_control.state[0]$_DFFE_PN0P_	sg13g2_sdfrbpq_1	5.1e-06
  FAIL VDD drop 0.0244 % above its share of 0.001 %
  FAIL VSS drop 0.0306 % above its share of 0.001 %

The first is a table cut off in a row, the second the partition's own table
held to a share of 0.001%. By hand the script also failed on a table that does
not exist and, with the limit set to 0%, on a table without the 19 antenna
cells (``FAIL 0.07 % of instances without power``).

Run times of mp-5, one target at a time at 2 threads:

========================= ==========
step                      seconds
========================= ==========
link_port shift power     16
link_port drop            40
link_top shift power      73
link_top drop             73
``shift-ir`` in all       202
``shift-ir-check``        45
``shift-ir-case``         42
========================= ==========

Open points of the drop at shift power:

- The drop is static, from the mean current over the shift window. At each
  shift edge every register of the chains switches at once, and the peak
  current of that edge, which a dynamic analysis would take, is not counted.
- Only the typical corner was computed, as in sign-off's drop.
- The partition's figure is that of ``u_port0``'s activity under link_port's
  own constraints (21.334 mW). Inside the top the four instances take 21.46 to
  21.59 mW, and their own drop at that power was not computed.
- At the top the partition's current enters at its supply pins as the solver
  spreads a macro's power. How it is spread inside the partition shows only
  in the partition's own figure.
- The comparison with sign-off at the top is not a target.
- The power runs of ``mode-power-shift`` are repeated in ``shift-ir`` with
  the instance table written, which adds about 90 seconds at 2 threads.
- Current density is not judged.

Release 1.3.1
-------------

Written from the release run of 1.3.1.
