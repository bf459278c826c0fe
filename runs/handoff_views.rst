Hand-off views of the top
=========================

``link_top`` is handed over as a block of the bridge chip, so ``make handoff``
writes its abstract and timing models as the partition's are written.
``scripts/handoff_views.tcl`` links both levels from the hand-off netlists
(``link_top.v`` and ``link_port.v``), reads the top's sign-off SPEF of the
corner and the partition's sign-off SPEF of the same corner once for each
instance, then the hand-off ``func`` SDC of that corner without its
``set_driving_cell`` lines. It propagates the clocks, sets their source latency
to 0 and writes the Liberty with ``write_timing_model``, one corner a session.
The slow session first writes the LEF with ``write_abstract_lef
-bloat_occupied_layers`` from the routed database and then starts the model's
session, since a design linked from netlists cannot stand beside a database in
one session. The case analysis of ``test_mode`` and ``scan_en`` is left out,
as for the partition's views, so that the models carry the scan arcs for the
chip's shift mode.

Run ``ho-1`` took the top of ``lt-eco-2`` with the parasitics of ``lt-so-4``
and the partition of ``so-5``. Run ``ho-4`` took the release build of run
``rel-1`` (commit 83d5601). Both comparisons were made by hand in scratch
sessions and are not part of any target.

Abstract against the layout
---------------------------

``link_top.lef`` was compared with the DEF of the same database
(``link_top.def``), pin by pin.

======================== ===================== =====================
item                     LEF                   layout
======================== ===================== =====================
outline                  3689.28 x 2459.52 um  3689.28 x 2459.52 um
area                     9.074 mm2             9.074 mm2
signal pins              1864                  1864
supply pins              VDD, VSS (TopMetal2)  VDD, VSS (TopMetal2)
north, Metal4            1331                  1331
south, Metal4            512                   512
west, Metal3             21                    21
pin shapes               identical             largest offset 0 um
======================== ===================== =====================

The north edge holds the 1,224 fabric pins and the 107 AXI4-Lite pins, the
south edge the 512 lane pins, and the west edge ``clk_core``, both resets,
``test_mode``, ``scan_en`` and the 16 scan pins, as the integration notes
give. No pin differs in layer or side. The obstructions cover Metal1 to
TopMetal2 over the whole outline, so TopMetal2 is obstructed where the supply
pins lie too. The integration notes say TopMetal1, and a chip router that does
not accept a pin inside an obstruction of its own layer cannot reach the
supply straps. This was mended after the release run: the hand-off script
now leaves the TopMetal2 obstruction out where the final DEF's nets hold no
wire on that layer, and on the release build (``ho-2``, commit f1a2d4f) the
top's abstract obstructs Metal1 to TopMetal1 only, with the supply straps on
TopMetal2 as its pins.

Timing model against flat timing
--------------------------------

One port of each group is timed in two kinds of session, each with the port's
delay set to 0 on ``clk_core``, ``clk_core`` at 7.5 ns with propagated clocks,
the uncertainty, loads and 5% derates of the hand-off ``func`` SDC, and no
driving cells. The flat session reads both levels' netlists and parasitics
with the SDC that the model is written from (scan pins free). The other reads
``link_top.CORNER.lib`` as the only cell of a wrapper. Inputs give the setup
and hold requirement at the pin, outputs the shortest and longest
clock-to-output, in ns against the ``clk_core`` pin.

Run ``ho-1`` found the model 80 to 240 ps off flat timing at the slow corner.
Its setup requirements were 80 to 170 ps smaller, its hold requirements 90 to
195 ps larger and its clock-to-output 110 to 240 ps later than flat timing,
optimistic for the chip by up to 0.21 ns. The model's own arcs, without the
chip's derates, barely spread (4.429 and 4.467 ns at the lane output).

The cause is the parasitics, not the model writer. Three sets are in play, all
extracted from the same routed databases:

- the project's flat timing reads the flow's extraction of each level (the
  platform's rules, nominal capacitance) at the slow and fast corner alike;
- the sign-off extracts with the kit's rules and via resistances, and scales
  capacitance by 1.12 at the slow corner and by 0.88 at the fast one (maximum
  and minimum RC);
- the partition's views (``make views``) carry the flow's extraction at every
  corner.

The release script read the top's sign-off SPEF of the corner but took the
partitions as their views, so the model mixed the sign-off's RC corner at the
top with the flow's nominal extraction inside the partitions. It matched
neither kind of flat timing: against the project's flat timing it was 77 to
216 ps off, and against flat timing on the sign-off's parasitics it was
exact at the fabric and AXI4-Lite ports, whose paths end in the top's
registers, but 83 to 92 ps off at the lane ports, whose paths run into the
partitions.

``write_timing_model`` itself follows flat timing. With the release script
given the flow's extraction of the top instead of the sign-off SPEF, so that
both levels carry the same set, the slow model came within 5 ps of the
project's flat timing at all six ports (lane ``-2.030 / 2.829`` and
``4.480 to 4.973`` against ``-2.030 / 2.829`` and ``4.480 to 4.968``). The
derates, the source latency of 0, the propagated clocks, CRPR and the
early and late clock paths are handled as flat timing handles them. The model
carries its clock-to-output and clock tree arcs without derates and its setup
and hold checks with the session's 5% derates in them. The chip must therefore
derate cell delays by 5% and leave cell checks alone, as the project's SDC
does. The small spread that ``ho-1`` saw without derates is this: the lane
output's arcs are 4.893 and 4.913 ns at the slow corner, and the chip's
derates spread them to 4.649 and 5.159 ns.

Fix
---

The hand-off script now links the partitions as netlists with the partition's
sign-off SPEF of the corner, so that the model carries the sign-off's
parasitics at both levels (``ho-4``). It takes the partition's netlist and
SPEF from the hand-off folder, which ``make handoff`` fills before the views
are written, and the SRAM Liberty files of the corner from the kit. It fails
when a file is missing, when a macro has no single Liberty file of the corner,
or when the top does not link exactly four partition instances. The LEF comes
from the same database as before and is byte for byte the one of the release
script.

Flat timing on the sign-off's parasitics (both levels' sign-off SPEFs, the
release's flat netlists) against the model before and after, run ``ho-4``:

========================= ========== ================ ================ ================
port                      corner     flat, sign-off   model, release   model, ho-4
                                     parasitics       script
========================= ========== ================ ================ ================
``lane_rx_data_0[0]``     slow       -2.270 / 3.095   -2.187 / 3.003   -2.270 / 3.095
``fab_in_req_data[0]``    slow       -1.807 / 2.905   -1.807 / 2.905   -1.807 / 2.905
``axi_wdata[0]``          slow       -2.780 / 4.044   -2.780 / 4.044   -2.780 / 4.044
``lane_tx_data_0[0]``     slow       4.736 to 5.250   4.649 to 5.159   4.736 to 5.260
``fab_out_req_data[0]``   slow       4.318 to 4.807   4.316 to 4.807   4.316 to 4.807
``axi_rdata[0]``          slow       4.589 to 5.463   4.587 to 5.468   4.587 to 5.468
``lane_rx_data_0[0]``     fast       -0.938 / 1.445   -0.909 / 1.413   -0.938 / 1.445
``fab_in_req_data[0]``    fast       -0.765 / 1.381   -0.765 / 1.381   -0.765 / 1.381
``axi_wdata[0]``          fast       -1.149 / 1.826   -1.149 / 1.826   -1.149 / 1.826
``lane_tx_data_0[0]``     fast       2.077 to 2.296   2.054 to 2.273   2.077 to 2.297
``fab_out_req_data[0]``   fast       1.885 to 2.094   1.883 to 2.094   1.883 to 2.094
``axi_rdata[0]``          fast       1.970 to 2.335   1.968 to 2.335   1.968 to 2.335
========================= ========== ================ ================ ================

Inputs give setup / hold requirement, outputs the clock-to-output range. The
model now lies within 10 ps of flat timing on the same parasitics at every
port and both corners. The largest difference is the lane output's longest
clock-to-output at the slow corner, 10 ps later in the model, which is on the
safe side for the chip's setup.

Residual against the project's flat timing
------------------------------------------

The project's flat timing reads the flow's extraction, so the model differs
from it by the difference between the two sets of parasitics:

========================= ========== ================ ================
port                      corner     flat timing      model, ho-4
========================= ========== ================ ================
``lane_rx_data_0[0]``     slow       -2.030 / 2.829   -2.270 / 3.095
``fab_in_req_data[0]``    slow       -1.665 / 2.730   -1.807 / 2.905
``axi_wdata[0]``          slow       -2.639 / 3.880   -2.780 / 4.044
``lane_tx_data_0[0]``     slow       4.480 to 4.968   4.736 to 5.260
``fab_out_req_data[0]``   slow       4.125 to 4.591   4.316 to 4.807
``axi_rdata[0]``          slow       4.405 to 5.256   4.587 to 5.468
``lane_rx_data_0[0]``     fast       -0.793 / 1.286   -0.938 / 1.445
``fab_in_req_data[0]``    fast       -0.647 / 1.250   -0.765 / 1.381
``axi_wdata[0]``          fast       -1.046 / 1.719   -1.149 / 1.826
``lane_tx_data_0[0]``     fast       1.944 to 2.149   2.077 to 2.297
``fab_out_req_data[0]``   fast       1.780 to 1.979   1.883 to 2.094
``axi_rdata[0]``          fast       1.891 to 2.251   1.970 to 2.335
========================= ========== ================ ================

The sign-off's parasitics put the clock tree later at both corners, at the
fast corner too, because its via resistances outweigh the smaller
capacitance. Setup requirements are 100 to 240 ps smaller, hold requirements
105 to 265 ps larger and clock-to-output 80 to 290 ps later than the project's
flat timing. The model follows the sign-off's corners, which define the
slow and fast corner of this block, so no margin is written into it. The
project's flat timing and the partition's views are at the flow's nominal
extraction at both corners, and the top's sign-off takes the partitions as
their views. Paths across the partition boundary are therefore timed with the
sign-off's parasitics at both levels in no session of the project but this
model's.

Open points
-----------

- The hand-off netlist ``link_port.v`` (the partition's ``final.v``) lacks the
  33 antenna diodes of the partition's layout, which the partition's SPEF
  names. The model's session warns on those nets (STA-1647, STA-1654) and
  counts no diode pin capacitance on them. With the partition's netlist
  written from its database instead, the slow model gave the same figures at
  all six ports.
- The typical model was written but not compared, since flat timing has no
  typical corner.
- ``axi_aclk`` has only combinational arcs from ``clk_core`` and
  ``test_mode`` in the model. A timing model cannot state that the pin carries
  ``clk_core`` divided by two, so the chip must create ``clk_axi_out`` on
  ``axi_aclk`` itself, as ``link_top.func.CORNER.sdc`` does.
