Hand-off views of the top
=========================

``link_top`` is handed over as a block of the bridge chip, so ``make handoff``
writes its abstract and timing models as the partition's are written.
``scripts/handoff_views.tcl`` reads the routed database, one corner's
sign-off SPEF and the hand-off ``func`` SDC of that corner without its
``set_driving_cell`` lines, propagates the clocks, sets their source latency to
0 and writes the Liberty with ``write_timing_model``, one corner a session. The
slow session also writes the LEF with ``write_abstract_lef
-bloat_occupied_layers``. The case analysis of ``test_mode`` and ``scan_en`` is
left out, as for the partition's views, so that the models carry the scan
arcs for the chip's shift mode.

This record covers run ``ho-1``: the top of ``lt-eco-2`` with the parasitics
of ``lt-so-4``, and the partition of ``so-5``. The comparison was made once,
by hand, and is not part of any target.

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

One port of each group was timed at the slow corner in two sessions. The flat
one reads both levels' netlists and the project's flat parasitics of the same
databases (the inputs of ``make flat-timing``) with the hand-off ``func`` SDC.
The other reads ``link_top.slow.lib`` as the only cell of a wrapper, with
``clk_core`` at 7.5 ns, the same uncertainty, drivers and loads, and the 5%
derates that the chip's constraints will apply. In both, the port's delay was
set to 0 on ``clk_core``. The table gives the setup and hold requirement of
each input at the pin and the clock-to-output range of each output, in ns
against the ``clk_core`` pin.

======================== ============== ============== ============== ==============
port                     flat, func     flat, scan     model          model, no
                                        pins free                     derates
======================== ============== ============== ============== ==============
``lane_rx_data_0[0]``    -1.599 / 2.144 -1.599 / 2.144 -1.740 / 2.302 -1.742 / 2.300
``fab_in_req_data[0]``   -1.803 / 2.593 -1.803 / 2.593 -1.882 / 2.682 -1.884 / 2.679
``axi_wdata[0]``         -2.441 / 2.983 -2.119 / 2.985 -2.286 / 3.180 -2.288 / 3.178
``lane_tx_data_0[0]``    4.042 to 4.500 4.042 to 4.500 4.207 to 4.691 4.429 to 4.467
``fab_out_req_data[0]``  4.307 to 4.842 4.307 to 4.842 4.420 to 4.978 4.653 to 4.741
``axi_rdata[0]``         3.948 to 4.380 3.626 to 4.382 3.832 to 4.618 4.033 to 4.398
``axi_aclk``             3.451 to 3.892 3.129 to 3.892 3.326 to 7.619 3.501 to 7.435
======================== ============== ============== ============== ==============

The model is written with the scan pins free, so its AXI4-Lite figures follow
the second column, where the divider's bypass adds earlier and later paths.

The model does not match flat timing within a few picoseconds. Against the
second column, its setup requirements are 80 to 170 ps smaller and its hold
requirements 90 to 195 ps larger. Its clock-to-output figures run 110 to
210 ps later at the short end and 140 to 240 ps later at the long end. The
model's own arcs, without the chip's derates, show almost no spread between
their short and long values (4.429 and 4.467 ns at the lane output), where the
flat figures spread by 0.46 ns, so the model appears to carry late delays for
both. The shorter setup and the later shortest clock-to-output are optimistic
for the chip by up to 0.21 ns. This was not traced further. The partition's
views come from the same command and may carry the same error, which the
project's flat timing covers at the top.

``axi_aclk`` has only combinational arcs from ``clk_core`` and ``test_mode``
in the model. Their long value, 7.435 ns, is not explained. A timing model
cannot state that the pin carries ``clk_core`` divided by two, so the chip must
create ``clk_axi_out`` on ``axi_aclk`` itself, as ``link_top.func.CORNER.sdc``
does.

The typical and fast models were written but not compared.
