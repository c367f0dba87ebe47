Run route_15: the reworked loops, not finished
==============================================

Run ``route_15`` laid out the RTL of the reworked loops (reference level,
detector on the linear error, erasure, leaks, rounded steps, 12 bits below the
AFE codes) in the clean clone of the release run on 10 threads. It went
through four RTL states and stopped in detailed routing each of the last two
times on one M2 spacing violation that the router kept recreating. No routed
database, sign-off or release came out of it, so release 1.2 (run
``route_14``) stays the last signed-off layout, and it carries the RTL of
release 1.2.

Timing of the detector
----------------------

Placement of bd08a5b missed setup by 113 ps on ``u_timing_loop.z``, with the
slicer's reference levels at -39 ps and the LMS products at -18 ps::

    setup_wns_ss_ps -113.4   (3_place_summary.txt)
    Startpoint: u_slicer.s_sum[12]$_DFF_P_  Endpoint: u_timing_loop.z[20]$_DFF_P_

The detector subtracted values of ``S`` in 21 bits ahead of its multipliers.
The slicer now forms those differences, the reference levels and the erasure
limits one stage ahead (9b924c0, 5bd6277), and placement of b51a4c2 ended at
-3.9 ps. Global routing of that state left -54.9 ps after repair, worst on
``z[19]`` (-47 ps in the repair table), and detailed routing ended on the
violation below. Keeping ``z`` in two parts up to the step (9849948) took the
detector off the top of the list:

=============================== ================== ==================
figure                          b51a4c2            9849948 (6e9ab0b)
=============================== ================== ==================
cells after synthesis           70,350             82,995
cells after placement           88,120             98,692
cell area after placement       10,238 um2         11,255 um2
utilization after placement     55.9%              60.0%
setup after placement (SS)      -3.9 ps (``z``)    -8.1 ps (FIR ``y_lin``)
setup after the tree's repair   -33.5 ps           -0.03 ps
setup after global route        -54.9 ps           -34.5 ps
detailed routing                1 violation        1 violation
=============================== ================== ==================

Synthesis of the two parts gave 12,600 more cells, spread over every unit
(FIR LMS +5,000, FIR +2,100, gain loop +1,800, timing loop +1,500, slicer
+1,300, from ``scripts/unit_cells.py`` on both netlists), although the change
touches the timing loop alone and adds about 2,100 cells there in a generic
Yosys mapping. The platform's area script maps with ABC's ``map`` and no
delay target, so every path is mapped for the delay of the longest one, and
the split shortened that. This was not tried further: the script has no
delay target of the clock period in this flow.

The split was taken back out (221d7b7). Its starting utilization of 55.5%
failed CI's floorplan check against the specification's 50% +- 2%, and it had
not routed either. Without it the floorplan starts at 50.8%. The RTL at the
head is therefore b51a4c2's in its timing loop, with the z path 54.9 ps short
after global routing, and mending that without the area is the next step
besides the routing below.

Detailed routing
----------------

Both routings ended on the same marker::

    violation type: Metal Spacing
        srcs: net:VDD net:clock_delay_net28938
        bbox = (55.5300, 30.5190) - (55.5660, 30.5460) on Layer M2

``clock_delay_net28938`` joins the delay stage ``clock_delay28956``
(``BUFx2``, at 55.188 um, against the right end of row 105) to the leaf
buffer ``clkbuf_2_0__f_u_timing_loop.gclk_z`` beyond the row's end. The
marker lies over the row-end tap cell ``PHY_EDGE_ROW_105_1_Right_1518``, where
the net leaves the row next to the VDD rail. The stage now routes the nets of
a violation again and moves their placed cells near it by a few sites
(da9f6c7, d45996a). Rerouting the net alone, twice, and moving both cells by
four sites and rerouting all their nets left the marker in the same place,
so the cause is the row end and not the cells. The delay stages are put at
the gated branch's first cell by ``flow/cts.tcl``, and nothing keeps them
away from a row's end. That is the next thing to change.

Not run
-------

ECO, fill, GDS, views, ``make signoff``, ``--release`` and the read-back did
not run on this RTL. ``signoff run --only coverage,mutants`` on 6e9ab0b, with the
split, gave 667 of 671 lines, 239 of 241 branches, 29 of 30 mutants and 19 of
20 in control logic. CI at the head gave the figures in the verification
document.
