Hand-off views of route_4 after the Vt-swap ECO, read back
==========================================================

Run ``views_2`` is ``make final views pin-order`` at 12 threads on a copy of
route_4's build, with the flow of commit c7bbf20. The stage keys up to
``5_2_route`` were written for that commit by hand, since the only flow change
before the ECO stage since route_4 (``flow/global_place.tcl``, an option for
CI that is off by default) does not change what the stage runs. The flow
therefore redid ``5_3_eco`` (the Vt swaps of run ``eco_2``: 40 swaps, setup
+11.5 ps at SS, hold +5.6 ps at FF after extraction), fill, final, GDS and the
views. The abstract and the pin order equal the committed ones (``cmp``);
the six timing models changed and were committed from this run in commit
bca06b0. The clean run ``route_5`` of that commit did not repeat route_4's
global route, so its models differed, and ``views/`` now holds route_5's
(commit d356cbb). The read-back below is of the ``views_2`` models; route_5's
were not read back.

``signoff run signoff/alewife_rdc.toml --only slack -j 3`` on this final
database read setup +11.5 ps and hold +5.6 ps (``setup_slack_ns=0.011524
hold_slack_ns=0.005585``). The check failed only because the pending row
``slack`` was then still listed, with nothing under it to fail.

Read-back
---------

``python3 tests/views/read_back.py`` ran twice on 1 thread. The first run read
the models committed before bca06b0 (those of route_3, from ``views/``, the
script's default) and failed in shift mode as ``views_1`` did. The second,
with ``VIEWS_DIR=build/flow/views``, read the models of this run and printed
``read_back: PASS every view``:

========================== ============================= ==================================================
view                       read by                       result
========================== ============================= ==================================================
abstract                   OpenROAD, one-instance top    204.336 x 129.330 um, 221 pins (86 shapes on M4,
                                                         133 on M5, 48 VDD and VSS straps on M7); pin access
                                                         to every pin
timing models, func        OpenSTA at the same top       every port group within its budget at SS, TT, FF;
                                                         no arc from the 8 unread AHB inputs
timing models, shift       OpenSTA at the same top       every port group within its budget at SS, TT, FF,
                                                         scan inputs and outputs of chains 0 to 14 included
GDS                        KLayout, with the abstract    M1 to M7 and no layer above, every pin drawn and
                                                         labelled, no foreign metal in the free area
netlist, SPEF, SDC         OpenSTA                       84,977 instances; func setup +11.5 ps at SS,
                                                         hold +5.6 ps at FF; shift +699.1 ps, +5.6 ps
physical netlist           OpenROAD (link only)          457,686 instances, 368,437 fillers, 4,272 taps
========================== ============================= ==================================================

The shift models now have 305 timing groups at SS (153 in ``views_1``): the
derived platform drops the condition on the clock gates' GCLK arcs, so the
flops behind the gates are timed in shift mode, and the model carries setup
and hold arcs on ``scan_in[0..14]`` and clock-to-output arcs on the detector
outputs and ``scan_out[0..14]``.

Port slack at the top in the functional mode, from the models (ps, worst port
of each group, external delays moved by the mean register latency):

==================== ========== ========== ========== ========== ========== ==========
group                setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==================== ========== ========== ========== ========== ========== ==========
AFE inputs           98.6       144.8      174.5      95.3       213.6      64.9
AFE outputs          12.4       152.3      117.9      104.4      175.9      76.0
detector outputs     193.7      102.7      293.6      66.3       350.2      45.0
AHB inputs           1944.5     92.1       2052.7     58.2       2110.1     38.4
AHB outputs          2070.3     95.2       2139.1     63.1       2177.1     43.6
scan inputs 0 to 14  541.3      75.9       591.4      60.1       623.7      51.2
scan outputs 0 to 14 388.4      137.3      497.9      89.9       558.5      62.1
==================== ========== ========== ========== ========== ========== ==========

In shift mode the worst hold at the top is 38.4 ps (AHB inputs at FF) and the
scan inputs of chains 0 to 14 hold by 51.2 ps at FF.

The mean register latency of ``clk`` at the block's pin is 338.7 ps at SS,
256.0 ps at TT and 208.1 ps at FF; of ``hclk`` 108.7, 82.2 and 67.2 ps. The
clock arcs and latencies rest on the typical-only Liberty of the table macro,
so they and the port slacks are estimates, as in ``views_1``.

Not run here
------------

The AFE outputs keep only 12.4 ps of their budget at SS in the model (35.8 ps
in ``views_1``); the flat sign-off of the same database is the figure that
counts for the block, and the difference between the two was not traced.
