Power breakdown
===============

Sign-off computes the power of each level on the sustained workload of the
testbench, at the typical corner, and writes it per instance.
``scripts/power_breakdown.tcl`` reads that table from one level's sign-off
output, together with the workload's switching activity, the final layout for
connectivity and the clock definitions, and sums the power by unit and by
class. It judges nothing. The level's total from the sign-off report is only
printed beside the script's sum.

The breakdown of a level is made by
``make -f scripts/checks.mk power-breakdown SIGNOFF_OUT=FOLDER``, and both
levels of one sign-off folder by ``power-breakdowns SIGNOFF_ROOT=FOLDER``,
which hands the partition's table to the top. The output goes to
``build/breakdown`` (the printed report and a table for the top). The script
runs in OpenROAD, because the place and route tool does not read the database
that sign-off writes.

Rules
-----

A unit is the first level of an instance name (``u_deskew``, ``u_route_table``).
Cells without a hierarchical name are kept together as unnamed logic: the
clock tree, the buffers of timing and hold repair, the tie cells, the scan
lockup latches and the fill. At the top, each hardened partition is a unit
that counts 0 in the top's own table and takes the total of the partition's
breakdown.

================= ==================================================================
class             cells
================= ==================================================================
load              registers on an ungated clock whose output changes at 5% or more
                  of the rising edges at their clock pin
hold              registers on an ungated clock whose output changes at fewer than
                  5% of those edges (clocked while they hold)
gated             registers with a clock gate (sg13g2_slgcp_1 or sg13g2_lgcp_1) on
                  their clock path
clock tree        buffers, inverters and clock muxes that drive a clock net
clock gates       the gates themselves
combinational     every other logic cell, including tie cells and the buffers and
                  delay cells of repair
SRAM              RM_IHPSG13_* macros
fill              fill, decap and antenna cells (below 1 nW at both levels)
partitions        hardened partitions (top only)
================= ==================================================================

Registers are the flip-flops and the eight scan lockup latches of each level.
Clock nets are found by tracing forward from each clock of the sign-off's
constraints (the ``clk_core`` port, and at the top also the output of the
``clk_axi`` clock mux) through buffers, inverters, clock muxes and gates down
to register, SRAM and partition clock pins. A register's rising edges are half
the transitions at its clock pin, and its output changes are the transitions
at Q.

Two coverage figures are given. The first is the share of registers behind a
gate. The second is the share of register clock edges at which the register
holds, that is the sum over registers of rising edges minus Q transitions over
the sum of rising edges. A register whose output changes more often than it
is clocked would count 0 held edges, and none did here.

The script exits with an error where an input file is missing, a line of the
power table or of the activity file is not parsed, an instance of the layout
has no power line or the reverse, an instance's cell differs between the two,
no class takes a cell, a register is not reached from a clock, or a register
has no activity on its clock pin or its output. The target
``power-breakdown-case`` runs it on a copy of the partition's sign-off output
whose power table ends in the middle of a line (made by
``tests/cases/bad_power_breakdown.tcl``), and passes only when it stops on
that line. It is
one of the own checks. On rel-3's partition it printed::

  FAIL power/instances.tsv line 123748 is not parsed: FILL
  power-breakdown-case: PASS (the check failed on bad_power_breakdown.tcl, as it must)

Copies of the same output with the clock pin activity of ``u_status`` removed,
and with one cell renamed to a cell that the kit does not have, also stopped
the script with those reasons. These two were run by hand and are not kept as
cases.

Release 1.1 (run rel-3)
-----------------------

Run ``pw-1`` read the sign-off output of run ``rel-3`` (commit 049fd0e, the
``build/signoff`` folder of its clone) with the script of this record::

  make -f scripts/checks.mk power-breakdowns SIGNOFF_ROOT=<rel-3 build>/signoff

Both levels took 25 seconds together. Power is in mW, with the clock tree,
clock gates and combinational classes headed tree, gates and comb, and the
register counts of each class follow.

Partition
~~~~~~~~~

=============== ===== ===== ===== ===== ===== ===== ===== ====== ========= ========= ==========
unit            load  hold  gated tree  gates comb  SRAM  total  load regs hold regs gated regs
=============== ===== ===== ===== ===== ===== ===== ===== ====== ========= ========= ==========
u_deskew        4.276 0.292                               4.568  521       48        0
u_rx_buffer     0.076 0.239 3.457       0.023             3.795  13        48        2,884
u_status        0.044 2.426                               2.470  8         430       0
u_rx_framer     0.294       1.558       0.005             1.858  38        0         320
u_credit_ledger 0.098 1.749                               1.847  16        313       0
u_replay_lo           0.189                         1.306 1.495  0         32        0
u_replay_hi           0.187                         1.289 1.476  0         32        0
u_tx_framer     0.360 0.122 0.360       0.007             0.849  45        23        320
u_tx_queue      0.048 0.040 0.661       0.010             0.760  8         7         1,202
u_lane_rx       0.541                                     0.541  64        0         0
u_lane_tx       0.496                                     0.496  64        0         0
u_ledger        0.011 0.110                         0.271 0.391  2         19        0
u_replay        0.057 0.276                               0.333  9         51        0
u_control       0.005 0.127                               0.132  1         22        0
u_rx_check      0.022 0.105                               0.127  4         20        0
unnamed logic   0.005 0.004 0.003 5.331       3.117       8.461  1         1         6
total           6.332 5.866 6.040 5.331 0.046 3.117 2.866 29.599 794       1,046     4,732
=============== ===== ===== ===== ===== ===== ===== ===== ====== ========= ========= ==========

The combinational cells inside the units are their 1,348 tie cells (below
1 uW, left blank). Of the 6,572 registers, 4,732 (72.0%) are behind a gate,
and the registers hold at 82.4% of their clock edges (2.376e11 of 2.882e11 rising edges per second). The sum of
the instance table is 29.599 mW, and sign-off's ``power_mw`` is 29.599 mW, of
which ``macro_power_mw`` (the three SRAMs) is 2.866 mW.

The registers take 18.24 mW, the clock tree and gates 5.38 mW. The deskew
moves data at nearly every edge (521 of 569 registers load). Most of the power
spent on registers that hold lies in the status counters (2.43 mW) and in the
ledger's tag bitmap and pipeline in ``u_credit_ledger`` (1.75 mW). The receive
buffer's gated clocks run at 1.1% (request entries), 1.6%
(response entries) and 10.8% (beat register) of the rate of ``clk_core``.

Top
~~~

=============== ===== ====== ====== ====== ===== ===== ========== ======= ========= ========= ==========
unit            load  hold   gated  tree   gates comb  partitions total   load regs hold regs gated regs
=============== ===== ====== ====== ====== ===== ===== ========== ======= ========= ========= ==========
u_port0                                                29.599     29.599
u_port1                                                29.599     29.599
u_port2                                                29.599     29.599
u_port3                                                29.599     29.599
u_route_table         8.787                                       8.787   0         1,536     0
u_merge         0.182 0.110  6.391         0.034                  6.716   26        19        3,040
u_dispatch      0.090 0.222  3.058         0.022                  3.392   16        39        1,518
u_stage3        0.020 0.160  0.626         0.004                  0.810   3         28        304
u_stage0        0.020 0.162  0.596         0.004                  0.781   3         28        304
u_stage2        0.020 0.161  0.590         0.004                  0.775   3         28        304
u_stage1        0.020 0.161  0.588         0.003                  0.773   3         28        304
u_axi_regs            0.626                                       0.626   0         148       0
u_credit_pool   0.017 0.039                                       0.056   3         7         0
u_clock_divider 0.011 0.012         0.008                         0.031   1         2         0
u_reset_core          0.012                                       0.012   0         2         0
u_reset_axi           0.009                                       0.009   0         2         0
unnamed logic         0.025  0.001  11.668       7.484            19.178  0         7         1
total           0.379 10.485 11.850 11.676 0.070 7.484 118.396    160.340 58        1,874     5,775
=============== ===== ====== ====== ====== ===== ===== ========== ======= ========= ========= ==========

The top has no SRAM, and the combinational cells inside its units are 841 tie
cells. Of the top's 7,707 registers, 5,775 (74.9%) are behind a gate, and the
registers hold at 87.0% of their clock edges (3.167e11 of 3.641e11 rising
edges per second). The top's own cells sum to 41.945 mW, and sign-off's
``power_mw`` of 160.340 mW less its ``macro_power_mw`` of 118.396 mW (the four
partitions, each with its own run's total) is 41.945 mW. With the partitions'
rows the table adds up to 160.340 mW. The route table alone takes 8.79 mW,
held at nearly every edge, and the clock tree 11.68 mW.

Notes
~~~~~

The 5% rule is a choice. Counted outside the script from the same activity
and instance tables, the partition's ungated scan flops that change at 1% to
5% of their edges are 111 (0.56 mW) and at 5% to 10% another 42 (0.24 mW), so
a rule anywhere between 1% and 10% moves at most 0.8 mW between load and hold.
At the top the same bands hold 4 and 23 registers.

The receive buffer's 2,884 registers behind its nine entry and beat gates are
counted as gated here, since a gate lies on their clock path and their clock
pins toggle at the gated rate. They still hold at most of the edges that pass
the gate (57%), which the second coverage figure counts.

The breakdown reads the sign-off's activity, which comes from a simulation
without cell delays, so glitch power is not in it.

Release 1.2
-----------

Run ``pw-2``: ``make power-reports``, the last step of ``make signoff`` in
run ``rel-5`` (commit bd4c4dc), read that run's sign-off output of both levels
with the script of this record. Both totals equal sign-off's ``power_mw``.

link_port, 19.176 mW (release 1.1: 29.599 mW)::

  power by unit and class, mW
  unit                     load       hold      gated clock tree clock gates combinational       SRAM fill tap antenna partitions      total
  (unnamed logic)         0.011          -      0.004      3.400          -      3.460          -      0.000          -      6.875
  u_control               0.005      0.127          -          -          -          -          -          -          -      0.132
  u_credit_ledger         0.104      0.271      0.116          -          -      0.000          -          -          -      0.490
  u_deskew                0.825      0.218      1.224          -      0.026      0.000          -          -          -      2.292
  u_lane_rx               0.540          -          -          -          -          -          -          -          -      0.540
  u_lane_tx               0.487          -          -          -          -          -          -          -          -      0.487
  u_ledger                0.011      0.109          -          -          -      0.000      0.271          -          -      0.391
  u_ledger_alloc_gate          -          -          -          -      0.002          -          -          -          -      0.002
  u_ledger_count_gate          -          -          -          -      0.003          -          -          -          -      0.003
  u_ledger_lookup_gate          -          -          -          -      0.003          -          -          -          -      0.003
  u_ledger_search_gate          -          -          -          -      0.003          -          -          -          -      0.003
  u_ledger_used_gate          -          -          -          -      0.003          -          -          -          -      0.003
  u_replay                0.058      0.276          -          -          -          -          -          -          -      0.334
  u_replay_hi                 -      0.187          -          -          -      0.000      1.289          -          -      1.476
  u_replay_lo                 -      0.188          -          -          -      0.000      1.306          -          -      1.494
  u_rx_buffer             0.076      0.092      1.291          -      0.025      0.000          -          -          -      1.485
  u_rx_check              0.012      0.012      0.015          -      0.004          -          -          -          -      0.042
  u_rx_framer             0.048          -      1.022          -      0.024      0.000          -          -          -      1.094
  u_status                0.039      0.262      0.135          -      0.018      0.000          -          -          -      0.453
  u_tx_framer             0.093      0.121      0.593          -      0.012      0.000          -          -          -      0.818
  u_tx_queue              0.048      0.041      0.660          -      0.010      0.000          -          -          -      0.759
  total                   2.357      1.902      5.059      3.400      0.132      3.460      2.866      0.000      0.000     19.176
  
  registers by unit and class
  unit                     load       hold      gated      total
  (unnamed logic)             2          0          6          8
  u_control                   1         22          0         23
  u_credit_ledger            17         48        265        330
  u_deskew                   88         36        448        572
  u_lane_rx                  64          0          0         64
  u_lane_tx                  64          0          0         64
  u_ledger                    2         19          0         21
  u_replay                    9         51          0         60
  u_replay_hi                 0         32          0         32
  u_replay_lo                 0         32          0         32
  u_rx_buffer                13         18       2914       2945
  u_rx_check                  2          2         20         24
  u_rx_framer                 6          0        352        358
  u_status                    6         47        392        445
  u_tx_framer                13         23        352        388
  u_tx_queue                  8          7       1202       1217
  total                     295        337       5951       6583
  registers include 8 latches
  
  registers behind a clock gate: 5951 of 6583 (90.4%)
  register clock edges at which the register holds: 77.7% (9.986e+10 of 1.285e+11 rising edges per second)
  
  sum of power/instances.tsv: 19.176 mW
  sign-off power_mw 19.176 (macro_power_mw 2.866, this level's SRAMs)

link_top, 103.675 mW with its partitions, 26.970 mW of its own (release 1.1:
160.340 and 41.945 mW)::

  power by unit and class, mW
  unit                     load       hold      gated clock tree clock gates combinational       SRAM fill tap antenna partitions      total
  (unnamed logic)             -      0.013      0.001      7.297          -      7.813          -      0.000          -     15.124
  u_axi_regs                  -      0.225      0.006          -      0.004      0.000          -          -          -      0.234
  u_clock_divider         0.011      0.012          -      0.011          -      0.000          -          -          -      0.033
  u_credit_pool           0.017      0.040          -          -          -          -          -          -          -      0.057
  u_dispatch              0.090      0.038      2.859          -      0.024      0.000          -          -          -      3.011
  u_merge                 0.185      0.110      5.553          -      0.030      0.000          -          -          -      5.878
  u_port0                     -          -          -          -          -          -          -          -     19.176     19.176
  u_port1                     -          -          -          -          -          -          -          -     19.176     19.176
  u_port2                     -          -          -          -          -          -          -          -     19.176     19.176
  u_port3                     -          -          -          -          -          -          -          -     19.176     19.176
  u_reset_axi                 -      0.006          -          -          -      0.000          -          -          -      0.006
  u_reset_core                -      0.012          -          -          -          -          -          -          -      0.012
  u_route_table               -          -      0.019          -      0.065          -          -          -          -      0.083
  u_stage0                0.021      0.006      0.599          -      0.006      0.000          -          -          -      0.631
  u_stage1                0.022      0.006      0.585          -      0.005      0.000          -          -          -      0.618
  u_stage2                0.020      0.006      0.590          -      0.006      0.000          -          -          -      0.622
  u_stage3                0.020      0.006      0.628          -      0.006      0.000          -          -          -      0.660
  total                   0.385      0.479     10.840      7.308      0.145      7.813      0.000      0.000     76.705    103.675
  
  registers by unit and class
  unit                     load       hold      gated      total
  (unnamed logic)             0          5          3          8
  u_axi_regs                  0         78         70        148
  u_clock_divider             1          2          0          3
  u_credit_pool               3          7          0         10
  u_dispatch                 16          7       1550       1573
  u_merge                    26         19       3040       3085
  u_reset_axi                 0          2          0          2
  u_reset_core                0          2          0          2
  u_route_table               0          0       1536       1536
  u_stage0                    3          1        332        336
  u_stage1                    3          1        332        336
  u_stage2                    3          1        332        336
  u_stage3                    3          1        332        336
  total                      58        126       7527       7711
  registers include 8 latches
  
  registers behind a clock gate: 7527 of 7711 (97.6%)
  register clock edges at which the register holds: 64.6% (7.107e+10 of 1.1e+11 rising edges per second)
  
  sum of power/instances.tsv: 26.970 mW
  sign-off power_mw 103.675, less macro_power_mw 76.705 (4 partitions, each by its own run): 26.970 mW

The registers that stay ungated in the partition are mainly the lane
registers, the deskew's aligned word and counters and the SRAM wrappers'
read registers; at the top, the ``clk_axi`` registers, the divider, the
synchronizers and small control groups. The share of held clock edges falls
at the top (87.0% to 64.6%) because the gates take the holding edges away:
the edges that remain are mostly loads.
