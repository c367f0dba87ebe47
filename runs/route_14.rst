Run route_14: timing detector bias and level-weighted gain error
================================================================

Run ``route_14`` built commit 330d71d in a fresh clone with an empty build
folder on 10 threads. The RTL differs from route_12 in two places. The timing
detector adds ``S_n * ((3 y_lin[n]) >>> 4)`` in each lane, formed inside the
factors of ``S`` at ``c+5``, and the gain error is ``sum e_lin * S_n``. The
flow, floorplan and clock tree are route_12's. The clone was then brought to
f82d22f, which changes only the model, cases, documents and committed views,
so no stage ran again (``flow/stages.py`` keys synthesis on the RTL list of
``design.json`` only).

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at f82d22f ended in
SIGNOFF PASS, 29 passed, and wrote the figures of ``runs/signoff.csv``. The
``slip`` case then went back to the bench channel (52e0fa1), and the same run
on the same build gave SIGNOFF PASS, 29 passed, with ``runs/signoff.csv``
unchanged and the same coverage and mutant figures (``runs/signoff_14.txt``).

Timing closure
--------------

Placement ended at +1.3 ps and the global route estimate at -25.3 ps after its
repair, against -1.2 and -17.9 ps in route_12. Detailed routing left 0
violations and setup at -16.7 ps with 26 failing endpoints. The ECO stage's
one round of same-footprint Vt swaps then closed it:

::

    5_2_route func: setup_wns_ps -16.7, setup_tns_ps -61.2, hold_wns_ps 8.0, hold_tns_ps 0.0, slew_violations 0
    eco: round 1, 26 failing endpoints, 39 cells swapped, worst setup now 6.0 ps
    5_3_eco func: setup_wns_ps 6.0, setup_tns_ps 0.0, hold_wns_ps 8.0, hold_tns_ps 0.0, slew_violations 0

The worst setup path at sign-off runs from the host address register
``u_regs.access_addr[10]`` to a table macro's write mask. No pin was over its
slew limit, so the slew swap had nothing to do. Hold repair added 340 buffers
after the tree and 24 at global route, where repair removed 2 of the first
ones again (``scripts/report_groups.py``, which now counts such removals
instead of stopping on them).

Stage times on 10 threads: synthesis 1.6 min, floorplan to grid 1.7, global
placement 8.0, scan chains, repair and detailed placement 2.8, tree 2.4, scan
order 0.3, repair after the tree 1.5, global route 5.5 (no overflow), detailed
route 19.0 (0 violations), ECO 3.9, fill, final and GDS 1.3, views 3.7. The
make signoff took about 12 minutes.

Before and after
----------------

Route_12 figures come from its sign-off (``runs/route_12.rst``), route_14's
from ``report.json`` of the passing sign-off and ``scripts/report_groups.py``
on the build.

=================================== ================== ==================
figure                              route_12           route_14
=================================== ================== ==================
cells after synthesis               69,531             66,153
cells (sign-off)                    81,563             81,198
cell area (sign-off)                9,885.2 um2        9,864.6 um2
SLVT share                          8.6%               12.4%
wire length (sign-off)              376,511 um         369,568 um
utilization (routed)                55.0%              54.9%
hold cells                          422                362
``clk`` insertion SS / TT / FF      302.4 / 232.9 /    292.1 / 224.5 /
                                    194.0 ps           186.8 ps
``hclk`` insertion SS / TT / FF     139.0 / 103.1 /    144.2 / 107.3 /
                                    83.2 ps            87.1 ps
skew between registers (worst)      45.4 ps            53.3 ps
port registers from the mean        21.0 ps            22.5 ps
setup, func, SS / TT / FF           +4.6 / +137.1 /    +6.0 / +115.7 /
                                    +181.2 ps          +170.3 ps
setup, shift, SS                    +674.5 ps          +659.0 ps
hold, both modes, SS / TT / FF      +27.7 / +16.7 /    +23.9 / +16.4 /
                                    +8.0 ps            +8.0 ps
Vt swaps in the ECO                 1 (slew)           39 (setup)
power at TT (bench ``workload``)    135.20 mW          135.31 mW
  clock network                     4.837 mW           4.923 mW
IR drop                             2.27%              2.27%
DRC (judged / stock markers)        0 / 40,012         0 / 39,613
coverage, lines / branches          650 of 654 /       645 of 649 /
                                    236 of 238         233 of 235
mutants, default draw               28 of 30, 19 of 20 28 of 30, 19 of 20
=================================== ================== ==================

Synthesis gave 3,378 fewer cells although the gain loop now has four
14 x 5 bit products. The sign select of the old gain error is gone, and the
rest of the difference was not traced. The SLVT share rose by 3.8 points
(10.7% at placement already); its cause was not traced either. The ``clk`` insertion is now under the project's
aim of 300 ps, and the skew rose by 7.9 ps but stays under release 1.0.2's
73.1 ps.

The timing models were written again by this build (``views/``). The LEF,
the pin order and the feed list came out equal to the committed ones.

Read-back
---------

``NUM_CORES=2 python3 tests/views/read_back.py`` on the final build printed
``read_back: PASS every view``, shift mode included.

Not run
-------

No trial of a different bias was laid out. The bias was chosen on the model
(``python3 model/probe_loops.py bias``).
