Runs route_7 and route_8: a repeatable mirroring pass, and two builds of one commit
===================================================================================

Run ``route_6`` showed that one commit built two ways: its first database to
differ from route_5's was the repair after the clock tree, where the placer's
``optimize_mirroring`` flipped nine cells the other way. Commit 0991f36
replaces that pass, after detailed placement and after the repair following the
tree, with an own pass (``flow/mirror.tcl``) that takes the cells in an order
that the database fixes. Nothing else changed: the RTL, the constraints and the
other stages' inputs are those of route_5 and route_6, so stages up to
``3_3_resize`` kept their keys.

Two builds of 0991f36 ran side by side, each at 12 threads in a build folder of
its own:

- ``route_7``: a clone of 0991f36 whose build folder started as a copy of
  route_6's. The stages up to ``3_3_resize`` were up to date (their keys are
  unchanged, and route_5 and route_6 had built them byte for byte alike), and
  ``make final views NUM_CORES=12`` built the rest, from ``3_4_detail_place``
  to the views, in 147 minutes.
- ``route_8``: a clean clone of 0991f36 with an empty build folder.
  ``make final views own-checks pin-order NUM_CORES=12``, which are the steps
  of ``make signoff`` ahead of the sign-off run, built everything from
  synthesis in 175 minutes (route_6: 176). The sign-off and release runs of this build are
  below.

Cause
-----

``optimize_mirroring`` (as published in OpenROAD's detailed placer) collects
the nets in a hash table keyed by each net's address in memory, sorts them by
half-perimeter with a sort that does not keep the order of equal keys, and
tests the cells in the order of those nets, flipping each one whose flip does
not lengthen its nets. Where two candidates share a net, the first one flipped
decides the test of the other, so the order matters, and among nets of equal
half-perimeter it follows the addresses. The database just before the pass in
route_6's repair stage was written out by running that stage again from
route_6's ``4_1_cts.odb`` at 12 threads, stopped ahead of the pass. Its log
equals route_6's up to the pass, apart from run times (2,967 hold buffers,
legalized half-perimeter 339,901.2 um). On that database:

=========================================== ========= =================
pass                                        mirrored  cells oriented
                                                      otherwise than
                                                      route_5 / route_6
=========================================== ========= =================
``optimize_mirroring``, route_5's stage     32,401    0 / 9
``optimize_mirroring``, route_6's stage     32,404    9 / 0
``optimize_mirroring``, fresh session (*)   32,400    5 / 6
own pass (``flow/mirror.tcl``)              32,402    7 / 4
=========================================== ========= =================

(*) a session that only reads the database and runs the pass: three times at
one thread and once at 12, all four alike.

The pass repeated in sessions that only read the database, but route_5 and
route_6, whose sessions ran the repair first, got two other results. That is
what an
order that follows addresses gives, since the addresses that a session hands
out depend on what it allocated before. After detailed placement, where the
session has only read and legalized the database, the pass gave one result in
route_5, route_6 and four fresh sessions.

The own pass is the same greedy test, with the nets ordered by falling
half-perimeter and then by net id, both stored in the database, so that the
order does not depend on memory. On route_6's resized placement it mirrored
29,335 cells (``optimize_mirroring``: 29,337) and shortened the half-perimeter
by 5,963 um (5,962 um, each as its own total counts it), in 30 s against 3 s, and two sessions gave the same
orientations.

Two builds of one commit
------------------------

``md5sum`` of each stage's output (first ten digits):

======================== ============ ============ ============
output                   route_6      route_7      route_8
======================== ============ ============ ============
``1_synth.v``            9ef1034847   (route_6's)  9ef1034847
``2_5_pdn.odb``          9906622cbb   (route_6's)  9906622cbb
``3_3_resize.odb``       88134e8f61   (route_6's)  88134e8f61
``3_4_detail_place.odb`` 2b628fb482   316abfe488   316abfe488
``4_1_cts.odb``          7a221baf9f   7a221baf9f   7a221baf9f
``4_2_cts_repair.odb``   4e117233eb   9049a23dea   9049a23dea
``5_1_global_route.odb`` f0c197b480   4e61456437   2abd2c7e0c
``5_2_route.odb``        76f4d0db79   8fc3c05dda   3adced6011
``5_3_eco.odb``          214149b09e   37d48fde26   ae7b802d9a
``6_final.odb``          ff4bbc0f9e   25ebc27b3e   04a235d659
``6_final.def``          4808f145ad   4808f145ad   4808f145ad
``6_final.v``            6ecdfa371e   6ecdfa371e   6ecdfa371e
``6_final.spef``         bb8bbda492   8d705779dd   a77671641f
``6_final.gds``          3b5d59ea50   e1ab4a523b   8b5d1d2792
======================== ============ ============ ============

Every database up to the repair after the tree is now byte for byte alike in
the two builds of 0991f36, the repair stage included. The own pass oriented
four cells of that stage otherwise than route_6's pass did (a hold buffer, an
input buffer and two clock delay cells), and four cells after detailed
placement. After the global route stage, whose repair and legalization follow,
every cell of route_7 has route_6's orientation again (a dump of name and
orientation of every instance, equal).

From the global route on, the ``.odb`` files differ in bytes between the two
builds, although their logs are equal line for line apart from run times, and
a dump of ``5_1_global_route.odb`` of each (every instance with its master,
place and orientation; every net with its pins in order and its routing guides
in order; every pin's preferred access points; the ports' access
points) is equal. Which part of the file differs was not found. The results
that leave the flow are alike: the final DEF and netlist of both builds equal
route_6's byte for byte, the SPEF differs only in its ``*DATE`` line, and the
GDS in 1,086 bytes, all in the date fields of the library and of its 180
structures: with those fields zeroed, the three GDS files are equal. The
ECO swapped the same 44 cells in all three builds
(``5_3_eco_changes.txt`` alike), the routed wire was 377,542 um with 760,905
vias in each, and the timing models that route_7 and route_8 wrote equal the
committed ones (route_6's, commit 8a55173) byte for byte, as do the abstract
and the pin order.

So release 1.0.1's layout and models come out of a clean build of 0991f36, and
no model had to be committed from this build.

Sign-off of the clean build
---------------------------

In route_8's clone, ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at
0991f36 found every stage up to date, ran the own checks again (four-state
reset, scan shift through all 16 chains, SLVT 8.1%, straps 14.1% and 15.8%,
nothing above M7, 5,515 flops in 16 chains, all passed) and ended in
**SIGNOFF PASS**: 29 passed, with ``rebuilt`` 8 of 8 against the committed
models, which this build did not write, and ``lock`` passed. Frozen, antenna,
levels, faults and record were not applicable. It took 29 minutes on an
otherwise idle machine. The figures that it wrote to ``runs/signoff.csv``
equal the committed ones (route_6's) in every line, so that file did not
change, and the check reports equal route_6's in every item apart from run
times, file paths, the lock (not compared in route_6) and the digests of the
database and GDS. The verdict lines and notes are in ``runs/signoff_8.txt``.

=============== ====================================================== =========
check           worst                                                  slack
=============== ====================================================== =========
setup func SS   ``u_slicer.s_sum[3]`` to ``u_timing_loop.z[15]``       +6.4 ps
hold func FF    ``u_timing_loop.integ[8]`` to ``z_ki[8]``              +4.5 ps
=============== ====================================================== =========

IR drop 2.26% on each rail, power 134.96 mW at TT, 3.7754e5 um of wire, 84,990
cells. This was not one ``make signoff`` invocation: the flow steps and the
sign-off ran as two, in one clean clone and build at one commit.

Release
-------

``signoff run signoff/alewife_rdc.toml --release`` at commit 590514a (which
adds only records and documents to 0991f36, and no stage input) on route_8's
build ended in **SIGNOFF PASS**: 31 passed, not applicable frozen, antenna and
levels. Lock passed, the seven planted faults of the own checks were all
caught (faults, 7 of 7 items), and the record equalled ``runs/signoff.csv``
(17 of 17 items). It took 31 minutes with nothing else running. The verdict
lines are in ``runs/release_1_0_2.txt``. This is release 1.0.2: its layout
and models are release 1.0.1's, now from a flow that repeats them.

The four DRC draws of seeds 2 to 5 ran on route_8's database and GDS too:
0 judged markers in each, and the same stock-rule markers as on route_6's
(``runs/drc_2.rst``).
