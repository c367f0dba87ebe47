Run route_5: release 1.0
========================

Run ``route_5`` is release 1.0. It ran in three steps in one build, from a
clean clone of the repository at 12 threads (``NUM_CORES=12``):

1. ``make signoff SIGNOFF_FLAGS="--record --release"`` at commit bca06b0 ran
   the whole flow from synthesis to the final database and the views (3 h),
   the own checks and the pin order. The sign-off command then refused to
   start: ``SIGNOFF ERROR: CI and releases compare figures with the record;
   write it in a run of your own``. No check ran.
2. The global route of this run did not repeat route_4's (see Flow), so the
   timing models differed from those committed in bca06b0 from ``views_2``
   (``signoff run --only rebuilt``: 6 of 6 models differ). The models of this
   build were committed (commit d356cbb, ``views/`` only), the clone was
   fast-forwarded to it, and ``make signoff SIGNOFF_FLAGS=--record`` found
   every stage up to date (no stage input changed), ran the own checks again
   and ``signoff run signoff/alewife_rdc.toml --record``.
3. ``signoff run signoff/alewife_rdc.toml --release`` on the same build and
   commit.

Flow
----

===================================== ============== ==============
figure                                route_4        route_5
===================================== ============== ==============
synthesized cells                     70,618         70,618
starting utilization                  50.0%          50.0%
placement WNS at SS                   -1.2 ps        -1.2 ps
hold buffers after the tree           2,967          2,967
hold buffers at global route          263            269
global route WNS at SS (estimate)     -58.7 ps       -51.6 ps
routed, extracted, setup at SS        -17.7 ps       -6.6 ps
routed, extracted, hold at FF         +5.6 ps        +5.9 ps
ECO                                   none kept      28 Vt swaps
after the ECO, setup at SS            (-17.7 ps)     +6.1 ps
after the ECO, hold at FF             (+5.6 ps)      +5.9 ps
detailed route                        51.0 min       52.5 min
===================================== ============== ==============

Placement and the clock tree's database were byte for byte those of route_4
(``cmp`` on ``3_4_detail_place.odb`` and ``4_1_cts.odb``), and the repair after
the tree printed the same log, but its database differed, and the global route
then ended differently. The cause was not traced; the flow is not
bit-for-bit repeatable at a fixed thread count.

The routed database missed setup at SS by 6.6 ps on the output port
``afe_offset_code[1]`` (from ``u_afe_if.afe_offset_code[1]``) and by 2.4 ps from
the FIR's ``y_lin[31]`` to the slicer's ``e_lin[40]``. The ECO stage swapped 28
cells to a faster flavour (26 LVT to SLVT, 2 RVT to LVT; two of them the
registers ``u_timing_loop.z[15]`` and ``u_slicer.s_sum[3]``, one the output
buffer of ``afe_offset_code[1]``), moved no wire, and the database timed again
in fresh sessions at +6.1 ps setup at SS and +5.9 ps hold at FF in both modes.
Detailed routing ended with 0 violations; the ECO routed nothing.

Own checks
----------

All passed, in both ``make signoff`` runs: four-state reset (3,440 cycles, 0
with an unknown control output), scan shift (16 chains in the described order,
longest 361), SLVT 8.1% (6,911 of 84,990 cells), straps 14.1% of the M6 and
15.8% of the M7 tracks, nothing above M7 in the GDS (25,340,676 shapes on 38
layers), 16 chains holding all 5,515 flops.

Sign-off
--------

``signoff run signoff/alewife_rdc.toml --record`` (step 2) ended in SIGNOFF
PASS with 29 checks passed, and frozen, antenna, levels, faults and record not
applicable (the configuration freezes nothing, the kit has no antenna rules,
no macro is a hardened block, faults are planted only at a release, and the
record was written, not compared). Its verdict lines and notes are in
``runs/signoff_5.txt``; its figures went to ``runs/signoff.csv`` (commit
b7c5b1a). Setup +6.1 ps at SS and hold +5.9 ps at FF, as the flow's own
extraction said after the ECO. DRC judged 0 markers (40,403 markers in 14
rules that stock blocks break too are not judged, in 55 of 273 windows).
The run took 31 minutes, ``ir`` the longest check.

The report of this run was emptied when the release run started in the same
folder, before its paths were read; the worst paths below come from the
release run, which timed the same database with the same commit's
configuration apart from ``runs/signoff.csv``.

Release
-------

``signoff run signoff/alewife_rdc.toml --release`` at commit b7c5b1a (which
adds only ``runs/signoff.csv`` to d356cbb) on the same build ended in
**SIGNOFF PASS**: 31 passed, not applicable frozen, antenna and levels. The
seven planted faults of the own checks were all caught (faults, 7 of 7 items:
reset run, floorplan, chains, straps, SLVT, scan order, GDS layers), and the
record equalled ``runs/signoff.csv`` (17 of 17 items). The run took 31
minutes. Its verdict lines are in ``runs/release_1_0.txt``.

IR drop 2.26% on VSS and 2.26% on VDD (15.8 mV, at table macros of the north
row), utilization 55.9% routed, 84,990 placed cells, power 135.0 mW at TT on
the bench ``workload``, clock insertion 408 ps (``clk``) and 155 ps (``hclk``)
at SS, skew 74 ps.

Worst paths (sign-off timing of the release run):

=============== ========= ================================================== ===========================================
check           slack     worst path                                         where the time goes
=============== ========= ================================================== ===========================================
setup func SS   +6.1 ps   ``u_fir.window3[16]`` to ``u_fir.product[124]``    launch clock 438 ps, data 899 ps, capture
                                                                             clock 1,376 ps, required 1,343 ps
hold func FF    +5.9 ps   ``u_timing_loop.integ[8]`` to ``z_ki[8]``           launch clock 214 ps, data 38 ps, capture
                                                                             clock 245 ps, required 246 ps
setup shift SS  +701 ps   ``u_regs.ack_rdata[23]`` to ``hrdata[23]``         the crossing's bound, not a clock period
hold shift FF   +5.9 ps   as in func                                         as in func
=============== ========= ================================================== ===========================================

DRC classes: none judged (0 markers); the 40,403 markers that the deck gives
in 55 of 273 windows lie in 14 rules that stock blocks break too.

=========================== ================= =================
check                       route_4           route_5
=========================== ================= =================
drc (judged markers)        0                 0
setup at SS                 -17.7 ps          +6.1 ps
hold at FF                  +5.6 ps           +5.9 ps
SLVT share                  8.1%              8.1%
hold buffers                3,230             3,236
IR drop                     2.26%             2.26%
verdict                     FAIL (27 passed)  PASS (29; release 31)
=========================== ================= =================

``route_5_units.png`` is the floorplan of the final database with the cells
coloured by unit (``scripts/unit_cells.py`` and ``flow/unit_picture.tcl``,
82,998 cells coloured). The models of ``route_5`` were
read back at a one-instance top (``python3 tests/views/read_back.py`` on 1
thread beside the release run): ``read_back: PASS every view``.
