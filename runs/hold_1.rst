Hold repair after the clock tree
===============================

Run ``route_3`` put 4,315 hold buffers into the design in the repair after the
tree, nearly all of them on scan inputs (SI pins). Run ``hold_1`` is that
repair stage (``flow/cts_repair.tcl``) run again on the ``route_3`` database
``4_1_cts.odb`` with the changes below, on 2 threads, and then the global
route stage on 4 threads. Detailed routing and sign-off were not run. The figures come from OpenROAD on placement parasitics unless a line
says otherwise, with hold at FF and setup at SS.

Cause
-----

The flow repaired hold with scan_en freed from its case analysis, and we
suspected that this made every shift path look functional. It does not.
SDFH's SI hold check has an arc without a ``when`` condition, so the
functional mode (scan_en at 0) times every SI pin as well, and the clock gates
pass the clock there. On ``4_1_cts.odb`` the functional SDC as it stands and
the same SDC with scan_en freed listed exactly the same 7,595 endpoints under
40 ps, with the same slacks. The shift SDC with test_mode freed listed 7,591.
All but three were within 0.7 ps of the functional ones, and those three (the
two reset synchronizers' SI pins and hresp) had more slack in shift. The shift SDC as it stands listed
only 448, because OpenSTA passes no edge through an ICG whose enable is forced
to 1 and the flops behind the gates go untimed. Sign-off times both modes in
full, and in ``signoff_3`` its func and shift hold at FF agree on all 5,515 SI
endpoints within 4.5 ps. A separate shift pass would therefore repair nothing
that the functional pass doesn't.

The hold need on a chain link is on-chip variation on the part of the clock
tree that the two flops don't share. The serpentine order of
``flow/scan_chains.tcl`` takes no account of the gated groups, so neighbours
in a chain often hang from different branches. For the 586 SI endpoints that
missed hold before repair (medians):

================================================ ========
term                                             ps
================================================ ========
capture clock (late) minus launch clock (early)  39.3
clock reconvergence pessimism given back         -9.2
nominal skew (sink arrivals in ``signoff_3``)    5.7
library hold time                                5.0
clock uncertainty                                8.0
required after the launch clock                  43.7
data path (SDFHx1 clock to QN, then the wire)    32.0
================================================ ========

About 24 ps is variation on the unshared branches, about 6 ps is nominal
skew, and the wire from QN to SI adds about 1 ps to the clock-to-output
delay. None of the 586 pairs shares a leaf clock net. Skew between neighbours
is small (median 0.0 ps, 10% to 90% from -3.7 to +3.4 ps over all SI pairs in
``signoff_3``), so re-ordering the chains for skew alone would gain little.
An order that keeps neighbours on one branch would give back most of the
variation through reconvergence pessimism removal, but it was not attempted
here.

The margin set the count. Endpoints under each margin on ``4_1_cts.odb``:

=========== ======= ======= =======
margin      SI      D       all
=========== ======= ======= =======
0 ps        588     97      685
5 ps        1,046   184     1,230
10 ps       1,778   326     2,104
15 ps       2,610   588     3,198
=========== ======= ======= =======

Margin
------

We compared each endpoint's hold slack in the flow's estimates of
``route_3`` with the slack that sign-off gave it in ``signoff_3`` (func, FF).
For the endpoints under 20 ps in the flow's view:

=============================== ========== ========= ========= ==========
estimate                        endpoints  1%        0.1%      worst
=============================== ========== ========= ========= ==========
after the tree (placement)      2,738      -4.2 ps   -6.9 ps   -8.6 ps
global route                    2,446      -4.2 ps   -6.2 ps   -6.5 ps
=============================== ========== ========= ========= ==========

The repair after the tree now keeps 10 ps, which covers the worst loss of
8.6 ps. At global route we first tried 8 ps against the worst loss of
6.5 ps. The incremental routing after that repair took the worst endpoint
from 8.0 to 6.4 ps, which leaves no guard against 6.5 ps, so the margin there
stays at 10 ps. With 10 ps the same routing left 7.3 ps.

The project's runs give only one such comparison. In ``route_1`` the
flow's final hold was +7.2 ps against -1.2 ps in sign-off, on a scan input
port, before the inputs' hold budgets were tightened. In ``route_3`` the two
agree at +8.1 ps. ``route_2`` has no hold figure at FF from sign-off.

Change
------

Both repair stages read ``constraints/func.sdc`` as it is, with scan_en held
at 0, which is sign-off's functional mode. ``flow/global_route.tcl`` frees
scan_en with test_mode for ``repair_design`` alone, because that command
skips a net under case analysis. The hold margin after the tree is 10 ps
(was 15). At global route it stays at 10 ps.

Results
-------

The repair ended at 10.0 ps, and the legalization after it left 7.35 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 2101 endpoints with hold violations.
       final |       0 |    2837 |            0 |    +1.5% |  10.005 |   0.000 | g_lane[1].u_interp.coef_second[5]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2837 hold buffers.
   worst slack max 0.14
   worst slack min 7.35

Both databases after the repair, timed again with each mode's SDC as sign-off
reads it:

==================================== ============== ==============
figure                               route_3        hold_1
==================================== ============== ==============
endpoints under the margin at start  3,195          2,101
hold buffers                         4,315          2,837
cells (taps left out)                86,506         85,028
design area                          14,051 um2     13,944 um2
hold buffer area                     314.6 um2      206.8 um2
power at TT, default activity        276 mW         276 mW
setup, func, SS                      -0.43 ps       +0.14 ps
hold, func, FF                       +13.0 ps       +7.35 ps
hold, func, SS                       +30.2 ps       +15.8 ps
hold, shift with test_mode free, FF  +13.0 ps       +7.35 ps
hold, shift as written, FF           +14.4 ps       +8.55 ps
stage time                           13.4 min (12)  17.7 min (2)
==================================== ============== ==============

The global route stage with the 8 ps margin on this database:

.. code-block:: text

   worst slack max -60.11
   worst slack min 3.48
   [INFO RSZ-0046] Found 63 endpoints with hold violations.
       final |       0 |      66 |            0 |    +0.0% |   8.029 |   0.000 | g_lane[2].g_lag[0].u_vtable.entry8[1]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 66 hold buffers.
   worst slack max -27.00
   worst slack min 6.42
   tns max -704.51
   Design area 13978 um^2 56% utilization.

and with the 10 ps margin that the flow keeps:

.. code-block:: text

   [INFO RSZ-0046] Found 196 endpoints with hold violations.
       final |       0 |     201 |            0 |    +0.1% |  10.001 |   0.000 | u_fir_lms.q_sum[17]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 201 hold buffers.
   worst slack max -26.10
   worst slack min 7.30
   tns max -760.21
   Design area 13988 um^2 56% utilization.

================================ ============ ============ ============
global route stage               route_3      8 ps         10 ps
================================ ============ ============ ============
hold buffers in the stage        8            66           201
hold buffers, both stages        4,323        2,903        3,038
setup after the stage            -26.02 ps    -27.00 ps    -26.10 ps
setup TNS                        -848.8 ps    -704.5 ps    -760.2 ps
hold after the stage             +10.04 ps    +6.42 ps     +7.30 ps
design area                      14,081 um2   13,978 um2   13,988 um2
================================ ============ ============ ============

These figures are the flow's own, on global-route parasitics with the
tightened input budgets. Each global route stage took about 52 minutes on
4 threads, against 25 on 12 in ``route_3``.

The power figure uses report_power's default activity, so it is an estimate,
and the macros carry a third of it. The hold buffers change it by less than
the last digit. The shift row "as written" leaves the flops behind the clock
gates untimed, as explained above.

Not run or not met
------------------

- Detailed route and sign-off were not run on this database, so sign-off's
  hold is not confirmed.
- The legalization and routing after each repair lose margin (10.0 to
  7.35 ps after the tree, 10.0 to 7.3 ps at global route). No repair follows
  global route, so 7.3 ps meets a worst loss of 6.5 ps on the way to
  sign-off with under 1 ps to spare, where ``route_3`` kept 10.0 ps. A hold
  miss of a few picoseconds in sign-off is possible, and the ECO stage would
  then have to mend it.
- Sign-off can't judge hold before routing. ``signoff run --early`` refuses
  ``--only`` ("--early has its own checks, and goes without --only"). Alone it
  gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
  passing and slack not run. ``--only slack`` on this database stopped with
  "extraction found no routed net".
- The margins rest on one routed run. The databases of ``route_1`` and
  ``route_2`` were not kept.
- The rise from 228 hold buffers in ``route_1`` to 4,212 in ``route_2`` came
  with the delay-mapped synthesis, and the flow's repair was the same in
  both. It was not traced further.
- The per-endpoint listings came from ``find_timing_paths -path_delay min
  -scenes ff`` on each database, with the clock arrivals of launch and capture
  flops. That script is not part of the repository.
