Releases
========

Release 1.4
-----------

Release 1.4 was signed off again at commit 3c04ac0 (run ``rel-16``), with
the RTL and layout scripts of 227ddba, the output stage case in the bench's
core_reset run and the specification's statement of what it checks. One
``make signoff SIGNOFF_RECORD=--record`` in a clean clone with an empty build
folder took 77 minutes on 15 cores, beside CI run ``ci-17``, and ended with
exit 0::

  SIGNOFF PASS link_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  own-checks: PASS
  spare reach (4.80 3.78) to (3684.48 11.34) um: 985 cells, farthest 316.3 um from a cluster (output10845), limit 330 um
  check_spares: PASS

The record it wrote is rel-15's, unchanged, and the own checks (``oc-18``)
and power reports (``pw-8``, ``mp-11``) gave every figure of rel-15 below.
The bench, gate-level, coverage and mutant checks of both levels ran the new
case and passed. Coverage is 99.8% of lines and 98.4% of branches in the
partition and 99.8% and 98.8% at the top, as before. The top's mutant check
caught 29 of 30 and 19 of 20: mutant 4, a clock gate's enable stuck at 1,
which rel-15 set aside, survived because the sign-off's proofs of it stopped
without a verdict (``tb/README.rst``, Survivors of release 1.4).

The build of rel-16 was lost with its machine before ``signoff run
--release`` had ended on it. The same ``make signoff
SIGNOFF_RECORD=--record`` ran again at 3c04ac0 in a clean clone with an
empty build folder (run ``rel-17``), in 63 minutes on 15 cores with nothing
beside it, and ended with exit 0 and the same lines; its record is again
rel-15's, and its sign-off (``so-25``, ``lt-so-24``), own checks
(``oc-19``) and power reports (``pw-9``, ``mp-12``) gave every figure and
mutant verdict of rel-16. ``signoff run --release`` on that build, from a
clone of 3c04ac0 beside the locked limits, compared the lock and the
recorded figures::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

Those are runs ``so-26`` and ``lt-so-25``; their mutant checks left top 4
and 97 survivors again.

Release 1.4 with the dispatch's request queues was built and signed off by
one ``make signoff SIGNOFF_RECORD=--record`` at commit 227ddba, in a clean
clone with an empty build folder (run ``rel-15``), in 61 minutes on 15
cores, exit 0::

  SIGNOFF PASS link_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  own-checks: PASS
  spare reach (4.80 3.78) to (3684.48 11.34) um: 985 cells, farthest 316.3 um from a cluster (output10845), limit 330 um
  check_spares: PASS

The clone stood away from the locked limits, so sign-off's lock check had
nothing to compare. ``signoff run --release`` then ran on the same build from
a clone of commit 12acd5b beside the locked limits, with the figures that the
run recorded (``so-23``, ``lt-so-22``)::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

======================================= ======================= =======================
figure                                  link_port (so-22)       link_top (lt-so-21)
======================================= ======================= =======================
setup slack, func150, slow              +0.373 ns               +0.136 ns
setup slack, func, slow                 +1.206 ns               +0.690 ns
hold slack, fast                        +0.073 ns               +0.102 ns
power, workload at 7.5 ns               19.90 mW                111.87 mW
timed endpoints, exceptions             61,004, 8               98,452, 8
static drop, VDD and VSS                0.022%, 0.023%          0.35%, 0.21%
coverage, lines and branches            99.8%, 98.4%            99.8%, 98.8%
mutants, all and control                30/30, 20/20            30/30, 19/20
registers on the scan chains            6,575 of 6,575          10,073 of 10,073
synthesis cells                         16,793                  28,598
======================================= ======================= =======================

The own checks of the same build (``oc-17``) read flat setup +0.136 ns in
``func150`` and +0.673 ns in ``func`` at the slow corner, hold +0.073 ns at
the fast one, core skew 0.415 ns, insertion up to 3.873 ns in the core domain
and 4.890 ns to ``clk_axi``, the partitions' mean clock arrivals +0.006 to
+0.042 ns from the top's registers, hold buffers 4.47% and 3.16%, 164
TopMetal2 shapes with none too close, and every bad case failing as it must.
The power reports (``pw-7``, ``mp-10``): partition idle 7.71 mW and shift
21.42 mW, top idle 35.36 mW and shift 126.56 mW; static drop at shift power
0.0198% (VDD) and 0.0197% (VSS) in the partition, 0.0718% and 0.0783% at the
top. The top's mutant 97 survives, as at release 1.3.1 (``tb/README.rst``);
sign-off proved mutant 100 equivalent. The partition's layout matches that of
``rel-14`` in every recorded timing, area and wire figure; its power moved
from 19.45 to 19.90 mW with the workload's activity.

Before it, trial ``tq-1`` at commit 9fc7197 found the top's recovery in
``func150`` 0.258 ns short at the port stages' configuration registers and
one setup path 0.007 ns short through a hold buffer (fixed in 0f32c60 and
a8ddc20, trials ``tq-2`` and ``tq-3``), and trial ``tq-4`` at fa1865f ran
the whole ``make signoff`` and stopped only on the record, which the release
run writes.

The first sign-off of release 1.4, described below, was made at commit
34e004b, before the request queues.

Release 1.4 is the 150 MHz grade on new base layers of both levels, with the
ledger's lookups in flight at a restart finishing, every register of both
levels on a scan chain, and the TopMetal2 check measuring every shape. It was
built and signed off by one ``make signoff SIGNOFF_RECORD=--record`` at
commit 34e004b, in a clean clone with an empty build folder (run ``rel-14``),
in 49 minutes on 15 cores::

  SIGNOFF PASS link_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  own-checks: PASS
  spare reach (4.80 3.78) to (3684.48 11.34) um: 873 cells, farthest 336.2 um from a cluster (hold19842), limit 330 um
  FAIL hold19842 lies 336.2 um from the nearest cluster, over 330 um

The clone stood away from the locked limits, so sign-off's lock check had
nothing to compare. The top's spare check failed on the lane row, which ended
``make signoff`` with exit 2 before its power reports; ``make power-reports``
wrote them from the same build and passed (``pw-6``, ``mp-9``). ``signoff run
--release`` then ran on the same build from a clone of commit 4410079 beside
the locked limits, with the figures that the run recorded (``so-21``,
``lt-so-20``)::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

======================================= ======================= =======================
figure                                  link_port (so-20)       link_top (lt-so-19)
======================================= ======================= =======================
setup slack, func150, slow              +0.373 ns               +0.218 ns
setup slack, func, slow                 +1.206 ns               +0.784 ns
hold slack, fast                        +0.073 ns               +0.099 ns
power, workload at 7.5 ns               19.45 mW                103.86 mW
timed endpoints, exceptions             61,004, 8               79,420, 8
static drop, VDD and VSS                0.022%, 0.023%          0.27%, 0.18%
coverage, lines and branches            99.8%, 98.4%            99.8%, 98.8%
mutants, all and control                30/30, 20/20            30/30, 18/20
registers on the scan chains            6,575 of 6,575          7,703 of 7,703
======================================= ======================= =======================

The own checks of the same build (``oc-16``) read flat setup +0.191 ns in
``func150`` and +0.607 ns in ``func`` at the slow corner, hold +0.040 ns at
the fast one, core skew 0.460 ns, insertion 3.712 ns to the core domain and
4.974 ns to ``clk_axi``, hold buffers 4.47% and 3.70%, 164 TopMetal2 shapes
with none too close, and every bad case failing as it must, the new scan
chain case among them. The power reports (``pw-6``, ``mp-9``): partition idle
7.71 mW and shift 21.42 mW, top idle 34.82 mW and shift 116.95 mW; static
drop at shift power 0.0197% (VDD) and 0.0196% (VSS) in the partition, 0.0846%
and 0.0807% at the top. The top's mutant survivors are 97 and 100, as at
release 1.3.1 (``tb/README.rst``).

Before it, trial ``t150-9`` at commit e3a6ef8 built the same layouts (the same
recorded figures) and found three faults in the project's own checks on the
routed top: the TopMetal2 check stopped with a type error on the first signal
wire, and the new scan chain case overwrote the chain check's report channel,
so its trace crashed and its report read PASS. Both were fixed in 7706d19,
and the scan shift step now fails where a chain file lacks its register
count. CI trial ``ci-14`` found the floorplan check's bad case tying a gate
to a tie net that the placement had merged away (fixed in b98adbd).
``make handoff`` on ``rel-14``'s build stopped on the top's ``func150``
constraints, whose budgets are bracketed expressions of the period (fixed in
d889826); the hand-off views of ``rel-14`` were written after that fix
(``ho-9``).

Not run at release 1.4: the kit's extra DRC rules at the top (sign-off's
configuration leaves them out; their run at release 1.2 is below), metal
fill and density, and power at 150 MHz.

Release 1.3.1
-------------

Release 1.3.1 changes the function in metal alone on release 1.3's base
layers: status counter 7 bit 3 reads a replay in progress, ``POOL_USED`` bit
16 reads the pool full, and the metal revision reads 1 (interface, Registers).
It was built and signed off by one ``make signoff SIGNOFF_RECORD=--record`` at
commit 8b3dfe4, in a clean clone with an empty build folder (run ``rel-13``),
in 65 minutes on 15 cores. ``flow/metal/base.mk`` names release 1.3's
commit 0d1cacb and the checksums ``runs/base_1.3.sums``; the run::

  base of 0d1cacb: layouts equal to those recorded in runs/base_1.3.sums
  gate active_low       spare spare_41_nor2_1_3             119.4 um from its anchor
  gate select_low       spare spare_41_nand2_1_2            122.2 um from its anchor
  gate data_low         spare spare_41_inv_2_1              120.9 um from its anchor
  gate data_next        spare spare_41_o21ai_1_5            127.3 um from its anchor
  spare gates used: 4, nets routed again: 11, antenna violations: 0
  gate full_far         spare spare_19_buf_4_8               66.9 um from its anchor
  gate data_low         spare spare_33_inv_2_1              101.6 um from its anchor
  gate full_read        spare spare_33_o21ai_1_5             96.6 um from its anchor
  spare gates used: 3, nets routed again: 11, antenna violations: 0
  SIGNOFF PASS link_port: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 31 passed; not applicable: rebuilt, faults, record

The base is the release's own files taken from its commit with ``git
archive`` and built by its own ``make top-final`` in ``build/base``; no base
netlist is kept in the repository. Sign-off's ``frozen`` check compares each
level's patched DEF with the rebuilt base's, and its equivalence check proves
each patched netlist equal to the netlist synthesized from the 1.3.1 RTL:

============================================= ======================= =======================
figure                                        link_port (so-16)       link_top (lt-so-15)
============================================= ======================= =======================
frozen: base layers, placement, pins, outline 0 changes each          0 changes each
cells added, removed, resized, moved          0, 0, 0, 0              1, 0, 0, 0
nets routed again (sign-off's count)          13                      11
equivalence with the 1.3.1 RTL                6,575 registers, 405    7,703 registers, 910
                                              outputs, 770 macro      outputs, 1,644 macro
                                              inputs                  inputs
spare gates and flip-flops used, left         4, 536 of 540           3, 669 of 672
power, workload                               19.10 mW                103.05 mW
setup slack, func, slow                       +0.445 ns               +0.238 ns
hold slack, fast                              +0.058 ns               +0.102 ns
static drop, VDD                              0.025%                  0.23%
mutants, all and control                      30/30, 20/20            29/30, 18/20
============================================= ======================= =======================

The top's frozen check counts one cell as added, although the DEFs and
netlists of base and patch hold the same 498,549 instances; its report does
not name the cell. The own checks of the same build (``oc-13``) passed with
release 1.3's figures: flat timing setup +0.124 ns (func, slow) and hold
+0.058 ns (fast), core skew 0.682 ns, insertion 3.945 ns, ``clk_axi``
4.415 ns, hold buffers 4.30% and 6.02%, and the spare check counting the used
gates (partition 540, 4 used, 536 left; top 672, 3 used, 669 left). The drop
at shift power (``mp-7``): partition 0.0275% (VDD) and 0.0293% (VSS) at
21.22 mW, top 0.0690% and 0.0747% at 116.33 mW. ``make handoff`` wrote every
view of both levels from that build (``ho-8``), and ``make
integration-tables`` the tables of the integration notes.

Attempts before it (``runs/runs.csv``): ``rel-10`` at 3dc75df signed off the
partition but failed flat setup by 0.200 ns at the top, since the top's
patch wired the pool comparator's net straight to the register file's
cluster (0.31 pF); a spare buffer beside the comparator now carries it
(9ce81ea). ``rel-12`` at 9ce81ea ended SIGNOFF PASS on both levels and
failed two own checks that did not yet know a metal release: the region
script's bad case looked for the top's floorplan in the build rather than in
the rebuilt base, and the spare check failed the seven gates that the
patches used (8b3dfe4).

Frozen check at the top: the added cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell that the top's frozen check counts as added is
``u_axi_regs.g_metal_revision[0].u_bit.u_tie_high``, the tie-high cell of bit
0 of the metal revision (sg13g2_tiehi at 861.12, 2158.38 um, orientation N).
In release 1.3's base layers it is the open tie placed 17 um from the tie-low
that drives the bit, and none of its pins is on a net. The top's patch sets the
metal revision to 1 by moving the bit's gate input (``_25010_``, a
sg13g2_nand2b_1, pin A_N) from the tie-low's net ``_10488_`` to a new net
driven by this cell. It is the same cell, of the same master, in the same
place, in both layouts.

The check (``lt-so-15``) took the start that its [frozen] table names, the
rebuilt base's ``build/base/src/build/link_top/eco/eco/final.def``, and
sign-off's database of ``build/link_top/eco/eco/final.def``. It wrote each of
them back out as a DEF, a netlist and a list of instances (name, master,
place, orientation) and pins, and the two lists are equal line for line. Its
items and figures::

  base_layers  pass  0 changes
  placement    pass  0 changes
  pins         pass  0 changes
  outline      pass  0 changes
  cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

``scripts/compare_layouts.py`` compares two layouts name by name: instances
with their master, placement status, place and orientation, names written
with other escapes, signal and special nets, the pins that each instance has
on a signal net, and each netlist against its own DEF. It ran on the base's
and the patch's DEF and netlist, once as the flow wrote them and once as the
check wrote them back, with the same result::

  components: start 498549, final 498549
    only in start: 0
    only in final: 0
    master changed: 0
    placement status or source changed: 0
    moved or turned: 0
    written with other escapes: 0
  signal nets: start 38721, final 38725
    only in start: 0
    only in final: 4
    connections changed: 7
    wiring or properties changed: 7
  instances on a signal net: start 36778, final 36779
    on no signal net in start, on one in final: 1
      u_axi_regs.g_metal_revision[0].u_bit.u_tie_high  sg13g2_tiehi L_HI at (861120 2158380) N
    on a signal net in start, on none in final: 0
    on no signal net in start, by master: sg13g2_fill_1 10299, sg13g2_fill_2 451412, sg13g2_tiehi 60
  start netlist: 498549 instances, 498549 in its DEF
  final netlist: 498549 instances, 498549 in its DEF
  netlists, start against final
    only in start: 0
    only in final: 0
    no connection in start, connected in final: 1

No instance is in one file and not the other, in either layout's DEF or
netlist, and no master, status, place, orientation or escape differs, so no
rename could count as one cell removed and one added. The one change without
a counterpart is the tie-high joining the signal netlist. The
tie-low keeps its net ``_10488_``, now with no load and no wire, so no
instance leaves the netlist. The 60 tie-high cells on no net in the base are
the four open ties of the metal revision and the unused tie of each of the 56
spare clusters. The partition's patch connects only spare gates whose inputs
were already tied, so no instance joins a net there. The same comparison also
gives the check's count of rerouted nets at both levels:

=================================================== ========= ========
figure                                              link_port link_top
=================================================== ========= ========
cells added, frozen check (``so-16``, ``lt-so-15``) 0         1
instances joining a signal net, comparison          0         1
instances leaving every signal net, comparison      0         0
nets rerouted, frozen check                         13        11
new nets, nets with changed wiring, comparison      4, 9      4, 7
=================================================== ========= ========

The figure cells_added therefore counts as added a cell that is on no signal
net in the start and on one in the final layout, although the base layers
hold it. This is a fault of the check's figure, since a metal change adds no
cell and the check's own base_layers and placement items find no change. The
items and the verdict are right, and the check passes with the figure. By the
same count, a metal change that sets a bit of the metal revision to 1, or uses
the open tie-high of a spare cluster, will show one cell added for each such
tie, and a patch that removed the tie-low's net would show that cell as
removed.

The cause is inferred from the check's outputs on these two levels. The
check's code was not read, and the check was not run on a made-up case. The
comparison read the files named above, and ``build/signoff/LEVEL/frozen`` and
``report.json`` at both levels, in release 1.3.1's build of ``rel-13``. It
stops with exit 1 on a DEF cut inside its nets (``the file ends inside
NETS``) and on one without the tie-high's component line (``COMPONENTS 498549
in its header, 498548 read``).

Release 1.3
-----------

Release 1.3 puts spare cells and a metal-programmable revision into the base
layers of both levels, with the function of release 1.2 (specification, Spare
cells and metal revision; floorplan, Spare cells). It was built and signed off
by one ``make signoff SIGNOFF_RECORD=--record`` at commit 0d1cacb, in a clean
clone with an empty build folder (run ``rel-11``). It took 54 minutes on 15
cores, with release 1.3.1's run (``rel-12``) beside it from the start, the
power reports included::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  flat timing slow func            setup_wns_ns 0.124, setup_tns_ns 0.000, hold_wns_ns 0.269, hold_tns_ns 0.000  PASS
  flat timing fast func            setup_wns_ns 2.134, setup_tns_ns 0.000, hold_wns_ns 0.058, hold_tns_ns 0.000  PASS
  own-checks: PASS
  check_spares: PASS
  shift-ir: PASS
  make signoff exit 0

Five attempts came before it, each from an empty build folder, and each fault
was fixed before the next (``runs/runs.csv``):

* ``rel-6`` (ad66476): the partition's clock view averaged the spare
  flip-flops, which have no clock, into a mean arrival of -inf, and the top's
  clock tree stage stopped (9e443e2). Resumed in the same folder, the top's
  global routing overflowed at the south edge: the repair after the tree had
  put delay cells on most of ``u_port1``'s lane outputs, placed in the lane row
  beside the spare clusters with long wires along the edge (429ae0d).
* ``rel-7`` (429ae0d): both levels routed; the top's gate-level run failed
  from one random start, since no reset edge reached a gated counter in the
  two-state simulation (the bench's power-on, f0f14f3), and the top's tree over
  the new placement had one register 1.0 ns late (core skew 1.381 ns) and
  flat setup -0.152 ns (buffers up to 300 um apart, 3bbf0f3). Flat timing
  then read the fabric outputs' hold 0.155 ns worse than the top's session
  (post-route hold margin at those pins, 87bfbbe and 5555e34).
* ``rel-8`` (87bfbbe): stopped by hand when a trial showed that margin with
  the wrong sign.
* ``rel-9`` (5555e34): SIGNOFF PASS on both levels and every own check, then
  the power breakdown stopped on the new spare class, which had no heading
  (0d1cacb).

The layouts of ``rel-9`` and ``rel-11`` are the same files by checksum, and
``runs/base_1.3.sums`` holds them.

==================================== ================== ==================
figure                               link_port (so-15)  link_top (lt-so-14)
==================================== ================== ==================
power, workload                      19.10 mW           103.05 mW
power, workload, release 1.2         19.18 mW           103.68 mW
setup slack, func, slow              +0.445 ns          +0.238 ns
setup slack, shift, slow             +3.063 ns          +2.447 ns
hold slack, fast                     +0.058 ns          +0.102 ns
static drop, VDD                     0.025%             0.23%
cells at synthesis                   16,865             22,288
cell area                            620,452 um2        794,428 um2
spare clusters, share of cell area   45, 2.01%          56, 1.96%
farthest cell from a cluster         141.1 um (150)     159.6 um in the north strip (250), 314.7 um in the lane row
mutants, all and control             30/30, 20/20       29/30, 19/20
DRC, LVS, antennas                   clean              clean
==================================== ================== ==================

The own checks of the same build (``oc-12``): flat timing met in func, shift
and capture at the slow and fast corners (func setup +0.124 ns slow, hold
+0.058 ns fast; shift and capture setup +2.436 ns slow, hold +0.058 ns fast);
every north-edge share at least 0.5 ns inside its group's budget, the closest
``tx_credit_*`` at ``u_port0`` (0.964 of 1.75 ns); clock report insertion
3.945 ns and skew 0.682 ns over the core domain at the slow corner, the
``clk_axi`` registers up to 4.415 ns (5.038 ns at release 1.2); hold buffers
4.30% and 6.02% of cell area; scan shift through the eight chains of 4,246 to
4,251 registers; the four-state check; TM2.bR; the top's outline; the spare
check at both levels; and every bad case failing as it must. Mode power
(``mp-6``): partition idle 7.44 mW and shift 21.22 mW, top idle 34.30 mW and
shift 116.31 mW; static drop at shift power 0.0275% (VDD) and 0.0293% (VSS) in
the partition, 0.0690% and 0.0747% at the top.

The top's mutant survivors are 97 (equivalent in function, ``tb/README.rst``)
and 20, in the route table's write logic, which routes now catches (commit
b68eb7c, after release 1.3, in release 1.3.1's bench).

``signoff run --release`` ran on the same build with the figures that the run
recorded (``so-17``, ``lt-so-16``)::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.2
-----------

Release 1.2 gates the registers of both levels by the enables that their logic
already has, over clock trees rebuilt with the gates, and holds the north-edge
budgets in the top's repair (specification, Clock gating, and Port budgets of
the partition). It was built and signed off by one ``make signoff
SIGNOFF_RECORD=--record`` at commit bd4c4dc, in a clean clone with an empty
build folder (run ``rel-5``). It took 45 minutes on 15 cores, the power
reports included::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  flat timing slow func            setup_wns_ns 0.343, setup_tns_ns 0.000, hold_wns_ns 0.299, hold_tns_ns 0.000  PASS
  flat timing fast shift           setup_wns_ns 3.183, setup_tns_ns 0.000, hold_wns_ns 0.043, hold_tns_ns 0.000  PASS
  flat-timing-case: PASS (the check failed on bad_north_share.tcl, as it must)
  own-checks: PASS
  mode-power: PASS

An earlier attempt at commit 0be7fd2 (run ``rel-4``) ended SIGNOFF PASS on the
partition and SIGNOFF FAIL on the top, on one item: the post-route repair in
shift had removed the inverters between each ``scan_out`` AND gate and its pin
and left the gate on the pin, which the electrical check's port buffer item
fails. Commit bd4c4dc puts a buffer beside each pin; nothing else changed.

==================================== ================== ==================
figure                               link_port (so-13)  link_top (lt-so-12)
==================================== ================== ==================
power, workload                      19.18 mW           103.68 mW
power, workload, release 1.1         29.60 mW           160.34 mW
setup slack, func, slow              +0.480 ns          +0.367 ns
setup slack, shift, slow             +3.063 ns          +2.474 ns
hold slack, fast                     +0.054 ns          +0.101 ns
static drop, VDD                     0.023%             0.35%
cells at synthesis                   16,865             22,228
cell area                            611,090 um2        775,141 um2
antenna diodes at the top            \-                 151
DRC, LVS, antennas                   clean              clean
==================================== ================== ==================

The own checks of the same build (``oc-11``): flat timing met in func, shift
and capture at the slow and fast corners (func setup +0.343 ns slow, hold
+0.054 ns fast; shift and capture setup +2.280 ns slow, hold +0.043 ns fast);
every north-edge share at least 0.5 ns inside its group's budget, the closest
``tx_credit_*`` at ``u_port2`` (0.94 of 1.75 ns) and ``rx_header`` at
``u_port0`` 2.87 ns (4.14 on release 1.1); clock report insertion 4.352 ns and
skew 0.529 ns over the core domain at the slow corner (0.274 ns fast), the
``clk_axi`` registers up to 5.038 ns, 0.792 ns after the core mean; hold
buffers 4.71% and 4.78% of cell area; scan shift through the eight chains of
4,246 to 4,251 registers; the four-state check; TM2.bR over 82 wide TopMetal2
lines; the top's outline; and every bad case failing as it must, the power
breakdown's and the mode power script's among them. The power reports of the
same run are ``pw-2`` (``runs/power.rst``) and ``mp-4``
(``runs/mode_power.rst``).

Sign-off's equivalence check of the partition notes that 64 of its 20,894
compare points (the receive framer's CRC register) rest on 20,000 random
cycles rather than a full proof; the check passes with that note.

Release bars and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran on the same build at commit bd4c4dc with the
figures that the run recorded (``so-14``, ``lt-so-13``)::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compares 29 figures on each level. ``make handoff`` on the same build wrote every view of both levels and exited 0 (``ho-7``).

The kit's extra DRC rules at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run of record is ``lt-xdrc-7``, on an otherwise idle machine. A copy of
the top's configuration setting ``extra_rules = true`` ran ``signoff run
signoff/link_top.xdrc.toml -j 6 --only drc --out
build/signoff/link_top.xdrc`` in the release build of ``rel-5`` (commit
bd4c4dc), where the partition's passing sign-off on the same GDS makes each
partition a black box. It was the session's first run: started at 03:34
with ``-j 4`` and started again at 03:41 with ``-j 6``, so that more decks
could run at once. Beside it ran only simulations and their builds,
synthesis, equivalence checks of a few minutes, single sessions of the layout
tool and of OpenROAD (the static drop at shift power, at most 2 threads),
partial sign-off runs of the partition (``-j 1`` and ``-j 2``, up to 8
minutes each) and the partition's own flow twice (about one minute each at 6
threads); no layout or sign-off run of the top. The sign-off command split
the extra rules into six parts and ran at most four decks at a time, each on
one core:

============================ =========================== =============== =======
deck                         rules                       ended           markers
============================ =========================== =============== =======
front-end                    41                          04:11           0
back-end                     540                         04:12           0
wells                        9                           04:05           0
extra, part 1                LU.a                        04:07           0
extra, part 2                LU.d                        03:57           0
extra, part 3                LU.d1                       04:24           0
extra, part 5                88, from M1.c on            04:18           0
extra, part 0                179, from NW.a on           08:25           0
extra, part 4                LU.c, LU.c1                 stopped at      \-
                                                         08:41
============================ =========================== =============== =======

Part 4, the latch-up rules on the extension of NWell and substrate ties
beyond their contacts, had not ended after 5 hours and was stopped, as
planned. It runs flat on one core over the 9 mm2 die with its fill cells, and
its memory rose from 3.6 to 6.9 GB in its last hour, so it was still working
through the die. Every other rule of the kit's deck ended with 0 markers on
the top with the partitions as black boxes, and the partition's own sign-off
runs the extra rules inside it and passes (``so-13``). The two latch-up rules
at the top have no verdict; the item is closed as run, with that limit
listed.

Earlier runs
^^^^^^^^^^^^

A copy of the top's configuration setting ``extra_rules = true`` ran with
``--only drc`` and its own output folder in the release build of ``rel-5``,
where the partition's passing sign-off on the same GDS makes each partition a
black box (``lt-xdrc-6``). It started at 01:41 beside the release bars, not on
an idle machine. Its front-end and well decks ended with 0 markers; its back-end deck and the kit's extra deck had not ended at 02:10, when this record was written, about 25 minutes into the extra deck. No verdict is recorded, and the item stays open.

The same run on the build of ``rel-4``, whose top differs from ``rel-5`` only
by the eight ``scan_out`` pin buffers, started at 00:34 (``lt-xdrc-5``). Its
front-end, back-end and well decks ended clean (0 markers each); the kit's
extra deck had not ended after 1 hour 30 minutes, at 02:10. No verdict either.

On release 1.1's build (``rel-3``) the same configuration ran from 21:18 for
2 hours 48 minutes (``lt-xdrc-4``): the front-end, back-end and well decks and
four of the six parts of the extra deck ended with 0 markers, and two parts
of the extra deck had not ended when they were stopped to free the machine
for the release run. No verdict was reached there either.

Release 1.1
-----------

Release 1.1 gives the partition one set of north-edge budgets that holds at
all four instances (specification, Port budgets of the partition). It
was built and signed off by one ``make signoff SIGNOFF_RECORD=--record`` at
commit 049fd0e, in a clean clone with an empty build folder (run ``rel-3``).
It took 45 minutes on 15 cores::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  flat timing slow func            setup_wns_ns 0.314, setup_tns_ns 0.000, hold_wns_ns 0.216, hold_tns_ns 0.000  PASS
  flat-timing-case: PASS (the check failed on bad_north_share.tcl, as it must)
  own-checks: PASS

A first attempt of the same command at the same commit stopped after 35
minutes, when the machine's disk filled during the top's sign-off; the
partition's sign-off had passed in it. Old build folders were removed and the
whole run was made again from an empty folder.

The run reproduced the layouts of the working folder that preceded it: the
routed DEF of both levels (comment lines aside) and the netlists are the same
files, and the flat timing reports give the same shares.

==================================== ================== ==================
figure                               link_port (so-11)  link_top (lt-so-10)
==================================== ================== ==================
setup slack, func, slow              +0.540 ns          +0.314 ns
setup slack, shift, slow             +3.075 ns          +0.303 ns
hold slack, fast                     +0.080 ns          +0.093 ns
static drop, VDD                     0.028%             0.25%
power, workload                      29.6 mW            160.3 mW
cells at synthesis                   17,013             22,116
cell area                            582,649 um2        754,014 um2
antenna diodes at the top            \-                 68 (4 by script)
DRC, LVS, antennas                   clean              clean
==================================== ================== ==================

The own checks of the same build (``oc-10``): flat timing met in func, shift
and capture at the slow and fast corners (func setup +0.314 ns slow, hold
+0.042 ns fast; shift and capture setup +0.166 ns slow, hold +0.026 ns fast);
every north-edge share within its group's budget, ``rx_header`` at
``u_port0`` the closest at 4.136 of 4.25 ns; clock report insertion 4.058 ns
and skew 0.623 ns over the core domain at the slow corner (0.323 ns fast),
``clk_axi`` registers 0.499 ns after the core mean; hold buffers 0.67% and
4.04% of cell area; scan shift through the eight chains of 4,242 to 4,247
registers; the four-state check; TM2.bR over 82 wide TopMetal2 lines; the
top's outline (channels 39.68 um, north strip 660.24 um); and every bad case
failing as it must. The partition-to-fabric latency was measured at the pins
in the same clone (``fl-1``, ``make -C tb fabric-latency``): 2 cycles for
requests and responses.

Release bars and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran on the same build at commit 049fd0e with the
figures that the run recorded (``so-12``, ``lt-so-11``)::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compares 29 figures on each level and passes, and nothing is
open. The commits after 049fd0e change the documents, the recorded figures,
the pictures and, at 305d146, the testbench (the status read case of design
review N4 in the ``axi_reset`` run); with that case the lock, design and bench
checks pass on both levels, but the release bars were not run again.

``make handoff`` on the same build wrote every view of both levels and exited
0 in 1.5 minutes (``ho-6``).

The kit's extra DRC rules at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off configuration leaves the kit's extra rules out
(``[decks] extra_rules = false``), as the release bar does at this size. They
were run once on the layout of release 1.1, apart from the release run.

First, the sign-off itself ran with a copy of the top's configuration in which
only ``extra_rules`` was set to true, ``--only drc``, on the top's final
database of the working folder whose routed DEF equals that of ``rel-3``
(comment lines aside), with the partition's views copied beside it
(``lt-xdrc-1``, two jobs). Since the copied partition GDS was not the file
that the partition's own sign-off had passed, the partitions and their SRAMs
were checked inside, not as black boxes. The main rules' front-end and well
decks found nothing. The back-end deck reported 2,048 ``metal1_pin_Offgrid``
markers (3.1: every feature on a 5 nm grid), 512 in each instance, all inside
the ledger SRAM (RM_IHPSG13_1P_256x32_c2_bm_bist). The kit's GDS of that SRAM
has 385 Metal1 pin shapes off the 5 nm grid by itself, and that of the
two-port SRAM 314 (read with KLayout from the kit's files), so the markers are
the kit's macro as shipped, which the sign-off otherwise checks only at its
pins; the project cannot change it, and the placements (origins on the 5 nm
grid, turned by 90 degrees) keep the grid. The run of the extra rules
themselves, flat on one thread, was killed when the machine ran out of memory
(at 22 GB of its own, beside the release run) and wrote no result, so the
sign-off reported an error for that item.

The kit's full deck (sg13g2_maximal.drc, main and extra rules, recommended
rules on) was then run with KLayout in its hierarchical mode, which the
sign-off's flat run could not fit, on two inputs: the top's GDS as the release
run's sign-off checked it, with the partitions as black boxes (``lt-so-10``;
the partition's own sign-off ``so-11`` ran the extra rules inside it and
passed), and the assembled GDS of the first run, partitions and SRAMs included
(``lt-xdrc-2``, ``lt-xdrc-3``).

The KLayout runs of the full deck had not ended when this record was written,
after 1 hour 48 minutes on the black-boxed GDS and 1 hour 25 minutes on the
assembled one (single-threaded for most of that, at 5.5 and 5.8 GB), and were
stopped with the session; they gave no result. The kit's extra rules at the
top therefore remain unjudged on release 1.1: the only extra-rule result at
the top is the back-end deck's ``metal1_pin_Offgrid`` markers inside the
kit's SRAMs above, and nothing was fixed, since nothing of the project's own
layout was found. The partition's own sign-off (``so-11``) runs the extra
rules inside it and passes.

Release 1.0
-----------

Release 1.0 was built and signed off by one ``make signoff`` at commit
83d5601, in a clean clone with an empty build folder (run ``rel-1``), as
``make signoff SIGNOFF_RECORD=--record``. It took 37 minutes: both levels
from the RTL to GDS, the partition's sign-off beside the top's layout and its
two post-route repairs, the top's sign-off beside the project's own checks,
and the pictures.

::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  own-checks: PASS
  check_top_outline: PASS

The record check is not applicable in this run, since the run wrote its
figures to ``runs/signoff.csv`` (24 for each level), which were committed
with the pending list emptied (0e73664).

Results
~~~~~~~

========================== ===================== =====================
figure                     link_port (so-7)      link_top (lt-so-6)
========================== ===================== =====================
setup slack, func, slow    +0.978 ns             +0.125 ns
setup slack, shift, slow   +3.060 ns             +1.967 ns
hold slack, fast           +0.053 ns             +0.102 ns
static drop, VDD and VSS   0.040% and 0.060%     0.46% and 0.25%
power, workload            31.2 mW               165.5 mW
cells at synthesis         17,135                21,102
cell area                  585,108 um2           693,284 um2
DRC, LVS, antennas         clean                 clean
========================== ===================== =====================

The own checks of the same build (``oc-5``): flat timing met in func, shift
and capture at the slow and fast corners (func setup +0.670 ns slow, hold
+0.070 ns fast); clock report insertion 3.668 ns and skew 0.401 ns over the
core domain at the slow corner (1.587 ns and 0.170 ns fast), ``clk_axi``
registers at up to 4.397 ns, 0.834 ns after the core mean; hold buffers
0.45% and 4.38% of cell area; scan shift through the eight chains of 4,113
to 4,118 registers; the four-state check; TM2.bR over 82 wide TopMetal2
lines; the top's outline (channels 39.68 um, north strip 660.24 um); and
every bad case failing as it must.

The flow reproduced the working-folder runs that preceded it exactly: the
partition's route check gave +1.058 ns as in ``lp-route-5``, the top's global
route 59 gcells over capacity and 2,773 diodes at the partition edges as in
``lt-grt-10``, and its repairs the same cell counts as ``lt-sta-10``.

Two make faults were found and mended on the way to it. A first attempt at
80f679d stopped at the partition's detailed route, because the stock flow's
stages ran side by side under the job server of ``make -j 3``; the stages now
run one after another (83d5601). The earlier runs of the closure had been made
stage by stage in working folders, some with views copied by hand; this run
is the first whole one from an empty folder.

Release bars and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the same build wrote every view of both levels and exited
0 (``ho-2``). ``signoff run --release`` ran on the same build at commit
61bb020, which differs from 83d5601 only in the recorded figures, the emptied
pending list, the pictures and documents:

::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

With the figures recorded, the record check compares them and passes on both
levels (26 of 26 items each), and nothing is open (runs ``so-8`` and
``lt-so-7``). A CI trial in a clean clone of 06b07e9 with an empty home
folder passed its twelve steps in about 16 minutes.

Not run
~~~~~~~

The kit's extra DRC rules at the top (``[decks] extra_rules = false`` in its
sign-off configuration), a density check and metal fill at either level, and
power in shift and capture.

After the release: sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's flat timing had read both levels with the flow's nominal
extraction at the slow and the fast corner alike, and the partition's timing
views for the top were written from the same extraction. Sign-off extracts
with the kit's rules and takes the capacitance times 1.12 at the slow corner
and 0.88 at the fast one. Run again on the build of ``rel-1`` with the
sign-off's parasitics of both levels (``oc-6``), flat timing missed setup at
the slow corner::

  flat timing slow func  setup_wns_ns -0.075, setup_tns_ns -0.140, hold_wns_ns 0.236  FAIL
  u_port3/u_tx_queue.g_class[0].stored_head_data[23]$_DFF_P_/D  10.72  10.80  -0.07 (VIOLATED)

The path runs from the top's dispatch into ``u_port3``'s transmit queue, where
the top takes 5.16 ns of the period. The top's sign-off had passed it, since
it times the partition by views that carried the nominal parasitics. The
partition's views are now written from the sign-off's parasitics of each
corner (``make signoff`` extracts them first), the flat check reads the
sign-off's parasitics of both levels, and the top is built and repaired
against those views.

The whole flow ran again from an empty build folder at commit bd2801e
(``rel-2``) in 50 minutes::

  SIGNOFF PASS link_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS link_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  flat timing slow func  setup_wns_ns 0.201, setup_tns_ns 0.000, hold_wns_ns 0.236  PASS
  own-checks: PASS

============================== ===================== =====================
figure                         rel-1 (83d5601)       rel-2 (bd2801e)
============================== ===================== =====================
flat setup, func, slow         -0.075 ns (``oc-6``)  +0.201 ns (``oc-7``)
flat hold, fast                +0.053 ns (``oc-6``)  +0.053 ns (``oc-7``)
top setup, func, slow          +0.125 ns             +0.197 ns
top hold, fast                 +0.102 ns             +0.102 ns
core skew, slow                0.401 ns (nominal)    0.436 ns
hold buffers, top              4.38%                 5.05%
top cells at synthesis         21,102                21,135
============================== ===================== =====================

The partition's layout is the same in both runs. The top's differs, since its
synthesis and repairs read the new views.

On the build of ``rel-2``, ``make handoff`` wrote every view of both levels
(``ho-5``), and ``signoff run --release`` at commit f636906, which differs from
bd2801e only in the recorded figures and the pictures, passed on both levels
with the record compared (``so-10``, ``lt-so-9``)::

  SIGNOFF PASS link_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS link_top: 31 passed; not applicable: frozen, rebuilt, faults

A CI trial in a clean clone of 7ea7c30 passed its twelve steps (``ci-3``).
