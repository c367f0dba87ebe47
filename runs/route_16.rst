Run route_16: the reworked loops, laid out and signed off
=========================================================

Run ``route_16`` built commit 3078339 in a fresh clone with an empty build
folder on 10 threads. The RTL is that of the reworked loops (reference level,
detector on the linear error, erasure, leaks, rounded steps), with the
detector's sum kept in two registered parts up to the step. Synthesis gives
ABC's ``map`` a delay target, and detailed routing covers a marker against a
supply rail with a routing obstruction before it routes the marker's nets
again. Run ``route_15`` had stopped on both points. The clone was then brought
to 0873500, which adds the new views and a paragraph of the plan, so no stage
ran again.

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at 0873500 ended in
SIGNOFF PASS (``runs/signoff_16.txt``).

The detector and the mapping target
-----------------------------------

Run ``route_15`` left the detector's five-product sum 54.9 ps short after
global routing. Keeping the sum in two parts up to the step took it off the
list, but synthesis then gave 12,600 more cells, spread over every unit. The
cause is in the platform's area script, which maps with ABC's ``map`` and no
delay target. ``map`` then takes its fastest mapping of the worst path as the
required time of every path, so a shorter worst path tightens the whole block.
With ``map -v`` the target read 1,783 units for the single sum and 1,472 for
the split. ``flow/synth.tcl`` now hands ABC the project's copy of the script
(``flow/abc_map.script``) with ``map -D 1650``. Trial builds, the last two on
3 threads in scratch folders:

=============================== =========== ============ ============ ============
figure                          single sum, split, no    split,       split,
                                no target   target       1,783        1,650
=============================== =========== ============ ============ ============
cells after synthesis (Yosys)   70,350      82,995       69,097       71,616
area after synthesis            12,200 um2  13,370 um2   12,152 um2   12,367 um2
ABC's worst path after sizing   903 ps      798 ps       827 ps       797 ps
starting utilization            50.8%       55.5%        50.6%        51.4%
setup after placement (SS)      -3.9 ps     -8.1 ps      -5.8 ps      -2.5 ps
setup after the tree's repair   -33.5 ps    -0.03 ps     +0.58 ps     +0.45 ps
=============================== =========== ============ ============ ============

The split without a target is route_15's (6e9ab0b). Yosys counts the 16 table
macros among the cells, and sign-off does not (71,600 for route_16). The -33.5 ps of the single
sum after the tree was not the detector: setup repair had hung a chain of 46
``BUFx2`` rebuffers on one scan link (``g_lane[0].u_out.det_sample[8]`` to
``det_sample[5]/SI``), which then failed by itself, while the detector stood
at -6.1 ps. Neither split build has such a chain, and the cause of the chain
was not traced further. We took 1,650 for the margin on every path, within the
specification's starting utilization of 50% +- 2%.

Timing closure
--------------

Placement ended at -2.5 ps (``u_gain_loop.ge_step``), the repair after the
tree at +0.45 ps and the global route estimate at -16.1 ps after its repair,
against -3.9, -33.5 and -54.9 ps in route_15. Detailed routing ended with 0
violations, so the new obstruction step had nothing to do, and setup at
+2.6 ps. The ECO stage found nothing below its margins and passed the routed
database on unchanged::

    5_2_route func: setup_wns_ps 2.6, setup_tns_ps 0.0, hold_wns_ps 8.1, hold_tns_ps 0.0, slew_violations 0
    eco: nothing below the margins, 5_2_route is passed on unchanged

The worst path after routing runs from an FIR LMS accumulator to an FIR
product (``u_fir_lms.g_tap[4].acc[15]`` to ``u_fir.product[35]``), and the
detector's lane part to its ``tl_kp`` product follows at +4.8 ps. Hold repair
added 365 buffers in all (``scripts/report_groups.py``).

Detailed routing took 54.6 minutes on 10 threads, against 19.0 in route_14,
with 20,992 markers after the first pass. Global placement took 22.5 minutes
(8.0 in route_14). The other stages: synthesis 4.4 min, floorplan to grid
4.9, scan chains, repair, detailed placement and its report 7.3, tree 6.0, scan order 0.5,
repair after the tree 4.1, global route 18.8, ECO 13.0, fill, final and GDS
4.2. The ECO stage ran twice on the same input, because ``make final`` was
started while ``make route`` was still in it. The second run redid the stage
from the routed database and wrote the files that the later stages read.

Detailed routing
----------------

The M2 spacing at a row's end that stopped route_15 did not appear. The
router's own iterations ended clean (5 markers after the sixth pass, 0 after
the eighth), so the obstruction and the second routing were not exercised on
this build. Only the report parser is shown to work and to stop on a broken
marker (``make flow-checks``).

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` passed 29 checks, with
frozen, antenna, levels, faults and record not applicable
(``runs/signoff_16.txt``). The bench ran every case of ``design.json``,
``startup_nonlinear_a`` to ``_d``, ``fir_open`` and ``fir_open_post121``
among them, on the RTL and on the netlist. The comparison of the RTL with the
netlist rests on 20,000 random cycles for 38 of its 20,660 compare points
(bits of ``u_fir.y_lin``), as in route_14 (48 of 19,871). The mutant survivors
are route_15's two, ``u_timing_loop.step_wide[18]`` and a table port's read
enable. The run took 35 minutes on 12 threads.

Before and after
----------------

Route_14's figures come from its sign-off (``runs/route_14.rst``), route_16's
from the sign-off above and ``scripts/report_groups.py`` on the build.

=================================== ================== ==================
figure                              route_14           route_16
=================================== ================== ==================
cells after synthesis (sign-off)    66,153             71,600
cells, routed                       81,198             84,298
cell area (sign-off)                9,864.6 um2        10,371.1 um2
SLVT share                          12.4%              17.6%
wire length (sign-off)              369,568 um         397,382 um
setup at SS                         +6.0 ps            +2.6 ps
hold at FF                          +8.0 ps            +8.1 ps
hold cells                          362                365
``clk`` insertion at SS             292.1 ps           300.1 ps
skew between registers              53.3 ps            35.5 ps
static IR drop, VDD                 2.27%              2.27%
power at TT, ``workload``           135.31 mW          136.43 mW
scan flops, longest chain           5,527, 362         5,748, 377
=================================== ================== ==================

Release
-------

The first ``--release`` at 8b459f7 passed every check except its fault item:
the planted fault ``reset_x_offset`` no longer applied to the gain loop, whose
offset accumulator now keeps 12 bits below the code, so one hunk failed and the
fault was not planted (``runs/release_1_3_first.txt``). The other six faults
were caught, and the record came out equal. The patch was taken again against
the current RTL (818ba09), and ``--release`` ran again on the same build:
SIGNOFF PASS, 31 passed, seven planted faults caught, record equal
(``runs/release_1_3.txt``).

Views
-----

The timing models were written again from the final database, one session a
corner. The abstract LEF and the pin order came out byte-equal to release
1.2's, since the floorplan and pins did not change. ``NUM_CORES=2 python3
tests/views/read_back.py`` on this build, beside the release run, read the
views back at a one-instance top in both modes and at SS, TT and FF, and the
physical netlist and the GDS, and printed ``read_back: PASS every view``.

Not run
-------

``--only drc`` with other seeds has no result on this build. Seeds 2 and 3
were started beside the second release run, with two jobs each, and were
stopped unfinished after 36 minutes.
