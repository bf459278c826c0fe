Metal patch timing
==================

The metal patch stage repairs no timing. At run ``rel-10`` the top's patch
wired the credit pool comparator's net straight to the register file's
cluster; the net took 0.31 pF, its ``sg13g2_a21oi_2`` a 1.97 ns slew, and the
pool count missed flat setup by 0.200 ns. Nothing in the stage saw it, and the
miss was found by the release run's own checks. Release 1.3.1 mends that net
with a spare buffer.

The patch stage (``flow/metal/metal.mk``) now runs in two steps of
``flow/metal/eco.tcl`` with a timing gate between them. The patch step connects
the spare and tie cells, routes the touched nets globally, writes the patched
database and netlist, and estimates the touched nets' parasitics from their
global routes with the flow's extraction rules. The gate
(``flow/scripts/metal_timing.tcl``) then times the patched netlist flat with the
other level's netlist, at the slow and fast corners in every functional mode
found in ``constraints/`` (``link_top.func*.sdc``). Untouched nets keep the
extracted parasitics of their layout, and the touched nets' estimates replace
them (``read_spef`` keeps the parasitics of nets that a later file lacks). For
every touched net with a driver and a load, the worst setup and hold slack of
the paths through its driver is judged, with the tightest slew, capacitance
and fanout on its pins against the libraries' limits. A partition's touched
net is judged in all four instances, so a net that reaches a partition port
is timed across both levels. A miss stops make before detailed routing.

The extracted parasitics come from three places. The base partition's are in
the base build (sign-off's extraction for its views). The base build keeps no
extraction of its final top, which the second post-route repair changed after
the last one, so the stage extracts it once with sign-off (``--only
parasitics``, 240 s). In the ordinary flow the top's patch is timed against
the changed partition as routed and extracted by sign-off.

``make metal-timing BASE_BUILD=DIR`` runs both patches to their global routes
and the gate on a given base build without writing to it, and ``make
metal-timing-case`` runs the gate on ``tests/cases/metal_overload_top.tcl``,
the top's patch of ``rel-10``, which must stop.

Estimate against extraction
---------------------------

The estimate was compared with sign-off's extraction of the same nets after
detailed routing (``mt-3``): release 1.3.1's routed layouts of both levels,
and the bad case routed by the route step and extracted by sign-off in a
scratch folder. The routed bad case reproduces ``rel-10``'s figures: setup
-0.200 ns at ``u_credit_pool.used[9]``, 1.982 ns slew and 0.306 pF on
``_01790_`` at the slow corner.

The estimate ran low on the longest nets (``_01790_`` 8% low, ``net13087`` 10%
low, the bad case's ``_01790_`` 9% low), and the gate therefore takes its
capacitance 10% higher. Worst differences over the touched nets, estimate less
extraction, at both corners:

=========================== ==================== ====================
figure                      estimate as written  capacitance x 1.10
=========================== ==================== ====================
setup slack, optimistic     0.241 ns (bad case)  0.088 ns (bad case)
hold slack, optimistic      0.014 ns             0.064 ns
slew                        -14% to +8%          -12% to +16%
capacitance, nets > 0.1 pF  -10% to +5%          -2% to +15%
bad case, setup slack       +0.041 ns            -0.112 ns
=========================== ==================== ====================

The gate judges the scaled estimate against margins that cover these
differences: setup slack at least 0.1 ns, hold slack at least 0.1 ns, and
slew and capacitance at least 15% inside their limits.

Results
-------

Runs on release 1.3.1's build (base layers of release 1.3, rebuilt) on two
threads (``mt-4``, ``mt-5``). Once the base top is extracted, the patch step
and the gate take 19 s for the top's bad case::

  metal timing link_port slow func: PASS
  metal timing link_port fast func: PASS
  metal timing link_top slow func: PASS
  metal timing link_top fast func: PASS

  metal timing link_top slow func: FAIL
  FAIL setup slack -0.112 ns through touched net _01790_, at u_credit_pool.used[9]$_DFFE_PP0P_/D, under the margin of 0.10 ns for the estimate
  metal timing: the patch of link_top misses, and is not routed
  metal-timing-case: PASS (the gate stopped metal_overload_top.tcl, as it must)

=================================== ================== ================== ==================
worst over the judged nets          link_port (1.3.1)  link_top (1.3.1)   link_top, bad case
=================================== ================== ================== ==================
touched nets, judged                11, 36 (4 x 9)     11, 6              9, 5
setup slack, slow                   +0.903 ns          +0.478 ns          -0.112 ns
setup slack, fast                   +4.931 ns          +4.633 ns          +4.444 ns
hold slack, slow                    +0.996 ns          +1.221 ns          +1.223 ns
hold slack, fast                    +0.249 ns          +0.425 ns          +0.426 ns
slew, slow (limit 2.507 ns)         1.592 ns           1.317 ns           1.980 ns
capacitance, slow                   0.253 pF (0.300)   0.203 pF (0.600)   0.309 pF (0.600)
verdict                             PASS               PASS               FAIL
=================================== ================== ================== ==================

The partition's worst setup path runs through ``net9766`` (the replay unit's
send pointer comparison) and its largest load is ``net13087`` (the replay read
flag). The top's is ``_01790_``, the comparator net, which with the spare
buffer keeps 0.478 ns where the bad case has -0.112 ns. Tie nets and nets
left without a load are listed and have no path to judge.

The patch step reproduces the release's patches: its netlists equal the
``eco.v`` of run ``rel-13`` at both levels (same checksum), and the top's
database routed in a second session (route step) gave a DEF equal to
``rel-13``'s, so splitting the stage changes no layout. The ordinary target
``make metal-link_port`` on the same base (``mt-6``) ran synthesis, the patch,
the gate (PASS at both corners), the route step (0 antenna violations) and the
GDS merge. Its final DEF (comment lines aside) and netlist equal ``rel-13``'s,
and its GDS differs only in the structures' date fields.

Not run, and limits
-------------------

* Mode ``func150`` has no constraints file at this commit, so only ``func`` was
  judged. The gate takes every ``link_top.func*.sdc`` it finds.
* ``make metal-link_top`` in the ordinary flow was not run: it needs the
  changed partition's extraction by sign-off that ``make signoff`` makes in
  its partition step. Its gate reads the same files as ``metal-timing`` apart
  from that extraction.
* The estimate factor and margins rest on 20 judged nets of two patches and
  one bad case. A patch with longer nets or other layers may differ more.
* New wires couple onto untouched neighbours, whose extracted parasitics the
  gate keeps from the base. In release 1.3.1's top the largest such change was
  8 fF (``net6021``, 0.048 to 0.056 pF) after routing.
* The gate judges the touched nets of its own level. At the top's stage the
  partition's touched nets are timed as routed and extracted, not judged again.
* The base top's extraction adds about 4 minutes to a metal release, once per
  base.
