Top lane row: spare cluster reach
=================================

The lane row is the one row of sites below the partitions, from y = 3.78 to
7.56 um across the whole core. Under each partition it holds the 128 lane port
buffers at their ports, over 553.44 um (x = 193.44 to 746.88 um above
``u_port0``, and 919.68 um further for each next port), with gaps of 1.92 to
4.32 um between them. Under a partition there is no row between the lane row
and the partition's edge at y = 11.34 um: the lane row's Metal1 VDD strap fills
that space up to 0.34 um short of the partition and holds the row's drop at
0.48% instead of 1.80% (Top closing: lane row supply and post-route repair).
A row at that height exists only in the channels (37.44 um of their
39.68 um) and in the margins. The channels lie under soft placement blockages
and carry TopMetal1 VDD and VSS straps with via stacks down to the Metal1
rails.

A spare cluster is 17 cells, 72.0 um long in one row. Its scan flip-flops are
16.8 um wide and its multiplexer 4.8 um, so neither fits a gap in a band.
Releases 1.3 and 1.3.1 place one cluster at each end of each band, and the
farthest lane buffer lies 314.7 um from a cluster's centre (``oc-12``,
``oc-13``) against the specification's 250 um. A whole cluster outside a band
has its centre about 36 um or more beyond the band's end, and the middle of a
band lies 276.7 um from either end, so no cluster outside the bands comes
nearer than about 312 um.

These trials are the third attempt at the lane row's reach, after a cluster
inside a band on release 1.2's layout and the clusters at the band ends of
release 1.3.

Trials
------

Each trial starts from release 1.3.1's top after the resize stage (the base
build of ``rel-13``), in which the lane buffers stand fixed at their ports. It
removes the 56 clusters and their tie nets and runs ``flow/scripts/spares.tcl``
at commit 5bf136d (unchanged since release 1.3.1) with the trial's lane-row
fields and the release's 16 by 3 grid over the north strip. Detailed placement,
``improve_placement -max_displacement {5 1}`` and ``optimize_mirroring``
follow, as in the flow's detailed placement stage, and ``check_placement``
found no violation in any trial. ``scripts/check_spares.tcl`` then measures
the reach with the lane row's limit set to 250 um. The trial with the
release's fields (``lt-spare-1``) gives the release's figure, so the trials
follow the flow. No trial was routed or timed.

The fields are 76 um wide and span the core's lowest two rows (y = 3.78 to
11.34 um). A channel's or a margin's field is its whole width, for example
``{910.24 3.78 949.92 11.34 1 1}``.

========== =========================================== ======== ============= =========== ========
run        lane-row fields                             clusters farthest lane spare cells longest
                                                                row cell      among lane  cluster
                                                                              buffers
========== =========================================== ======== ============= =========== ========
lt-spare-1 the release's, one beside each band end     56       314.7 um      0           76.8 um
lt-spare-2 the release's and one in each channel       59       314.5 um      0           76.3 um
lt-spare-3 one in each channel and margin, none at the 53       461.0 um      5           255.8 um
           band ends
lt-spare-4 centred on each band end                    56       291.6 um      64          97.9 um
lt-spare-5 centred 15 um inside each band end          56       280.1 um      82          97.4 um
lt-spare-6 centred 30 um inside each band end          56       268.1 um      88          109.9 um
lt-spare-7 centred 45 um inside each band end          56       261.3 um      88          127.7 um
========== =========================================== ======== ============= =========== ========

The check's lines for ``lt-spare-1`` and ``lt-spare-7``::

  spare reach (4.80 3.78) to (3684.48 11.34) um: 515 cells, farthest 314.7 um from a cluster (output8207), limit 250 um
  spare reach (4.80 3.78) to (3684.48 11.34) um: 515 cells, farthest 261.3 um from a cluster (input7292), limit 250 um

The north strip's figure stays 158.4 um in every trial but ``lt-spare-3``
(160.4 um).

A channel's cluster is legalized into the channel's row and the lane row below
it, with its centre at (929.34, 8.56) um in ``lt-spare-2``. That is about
460 um from the middle of either neighbouring band, so channel clusters add
nothing to the reach. With the band ends left empty (``lt-spare-3``),
legalization spread the channel and margin clusters over up to 256 um of the
lane row and the rows above it.

Fields on or inside the band ends lower the check's figure only through the
way it measures. The check takes the distance to a cluster's centre, the mean
of its cells' centres, and detailed placement moves the small gates into the
gaps between lane buffers while the flip-flops, the multiplexer, the XOR and
the buffers stay beside the band's end. The table below gives the distance
from the farthest lane-row cell to the nearest spare cell of each kind. These
figures come from a short measurement on the trial databases, which is not one
of the project's checks.

=========== ================ ============= ========= ======== ======== ================
run         cluster centre   scan          buf_4     mux2_1   xor2_1   worst of inv_2,
                             flip-flop                                 nand2, nor2,
                                                                       a21oi, o21ai
=========== ================ ============= ========= ======== ======== ================
lt-spare-1  314.7 um         308.4 um      314.9 um  316.8 um 315.8 um 318.0 um
lt-spare-4  291.6 um         283.4 um      325.0 um  317.8 um 317.3 um 294.2 um
lt-spare-5  280.1 um         282.0 um      322.6 um  321.1 um 316.8 um 266.2 um
lt-spare-6  268.1 um         282.0 um      318.2 um  321.1 um 316.8 um 253.2 um
lt-spare-7  261.3 um         282.0 um      317.8 um  322.6 um 315.4 um 235.9 um
=========== ================ ============= ========= ======== ======== ================

No field in the table brings a spare flip-flop nearer than 282.0 um or a
buf_4 nearer than 314.9 um. The stretched clusters also place up to 88 spare
cells among the lane buffers, and the same measurement gives the lane row's
tie nets 1,318 um of half-perimeter wire in ``lt-spare-1`` and 2,120 um in
``lt-spare-7``. Those nets run along the strip whose horizontal tracks the
lane wires need: with Metal5 straps over the row, 464 nets had 47 tracks
across it and global routing failed (``lt-grt-4``).

A second row under the partitions would take a whole cluster to the middle of
each band. Computed on ``lt-spare-1``'s placement with one more cluster at each
band's middle at y = 9.45 um, the farthest lane-row cell would lie 158.7 um
from a cluster. That row would need the space that the VDD strap fills, and
its upper rail would fall on the partitions' edge, so it was not tried.

Outcome
-------

No legal position in this floorplan brings a whole cluster within 250 um of
the middle of a band. Release 1.4 keeps the lane-row fields and the 330 um
check limit of release 1.3.1, and the miss stays listed at 314.7 um, its best
figure, with the cause above. The fields inside the band ends are not taken,
since their lower figure comes from spreading the cluster and not from a
nearer one.

Not done: the trial layouts were not routed or timed, and the pin access of
cells under the channels' via stacks was not checked.

Held clusters
-------------

At release 1.4 (``rel-14``) the farthest lane-row cell lay 336.2 um from a
cluster's centre, a hold buffer on ``lane_tx_data_3[27]``, and the check
failed against its 330 um. The lane-row fields spanned two rows, so
``spares.tcl`` drew each of their clusters in two lines, the second at
y = 7.56 um, where under a partition no row exists. Before detailed placement
(``3_4_place_resized``) the cells of cluster 49 stood overlapped in the lane
row at x = 769.44 to 812.64 um, the only other cells near them being the fixed
lane buffers up to x = 746.88 um. Detailed placement then moved them, as
placed cells, to x = 171.84 to 746.88 um and two buffers into the north strip,
while the 76 um field stayed empty but for fillers. Cluster 48 went into the
column west of ``u_port0``.

The lane-row fields now span the lane row alone (y = 3.78 to 7.56 um), so each
cluster is drawn in one line of 71.5 um inside its 76 um field, and they are
marked ``firm``: ``spares.tcl`` places their cells FIRM, and legalization
moves other cells round them (commit 9fc7197). The row holds no tap cells, and
global placement keeps out of it, so nothing else stands there when the
clusters are placed. The north strip's clusters stay placed as before.

======== ======= ======================== =========================
run      commit  farthest lane-row cell   farthest north-strip cell
======== ======= ======================== =========================
rel-14   34e004b 336.2 um (hold19842)     160.1 um
tq-1     9fc7197 316.3 um (output10845)   160.1 um
tq-3     a8ddc20 316.3 um (output10845)   160.4 um
======== ======= ======================== =========================

The figure returns to the geometry of the band ends above (314.7 um at
release 1.3.1): the middle of a band stays about 316 um from the nearest whole
cluster, so the requirement of about 250 um is still missed.
