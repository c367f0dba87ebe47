Run route_10: clock tree with its own macro branch, scan order by clock leaf
============================================================================

Run ``route_10`` built commit eb2d7cb from route_8's placement on 12 threads.
The stages up to ``3_5_place_report`` have the same inputs as route_8's and
were taken from its build; every stage from the tree on ran afresh. The tree
is variant 9 of run cts_1 (``flow/cts.tcl``), the chains are stitched again
in tree order (``flow/scan_order.tcl``) and hold is repaired with delay cells
first (``flow/hold.tcl``), as in run route_9. The timing models of this build
were then committed (2bbdd9f), and ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` at that commit found every stage up to date and
ended in SIGNOFF PASS, 28 passed (``runs/signoff_10.txt``). The clone had no
lock folder beside it, so lock was not compared there. ``signoff lock`` in
the project's own checkout at the same flow inputs passed.

This is not a clean build and not a release. The models were written by the
same build that sign-off judged, as for release 1.0.1.

Stage times on 12 threads: tree 4.8 min, scan order 0.4, repair after the
tree 5.6, global route 12.5, detailed route 32.7 (0 violations), ECO 9.0,
fill, final and GDS 2.8, views 7.1. The make signoff that followed took 21 minutes.

Before and after
----------------

Route_8 figures come from its sign-off and from ``runs/measure_1.rst``. Route_10
figures come from its sign-off (``report.json``), ``scripts/report_groups.py``
on its build and ``scripts/report_power.py`` on its sign-off power, which
summed to sign-off's 135.350 mW.

=================================== ================== ==================
figure                              route_8            route_10
=================================== ================== ==================
hold cells                          3,236              427
  after the tree / at global route  2,967 / 269        403 / 24
  delay cells / buffers             0 / 3,236          401 / 26
  on scan links                     2,749              75
hold cell area                      235.9 um2          42.8 um2
clock network cells                 2,136              1,673
clock network area                  320.2 um2          302.1 um2
cells (sign-off)                    84,990             81,659
cell area (sign-off)                10,117.5 um2       9,900.4 um2
SLVT share                          8.1%               8.9%
wire length (sign-off)              377,542 um         381,735 um
scan links within one leaf net      2,020 of 5,499     4,941 of 5,499
scan links between flop centres     11.63 mm           17.24 mm
``clk`` insertion SS / TT / FF      407.7 / 297.3 /    298.0 / 229.1 /
                                    235.3 ps           190.6 ps
``hclk`` insertion SS / TT / FF     154.7 / 111.6 /    137.5 / 102.1 /
                                    87.4 ps            82.5 ps
skew between registers (worst)      73.1 ps            55.4 ps
port registers from the mean        39.8 ps            25.4 ps
setup, func, SS / TT / FF           +6.4 / +118.3 /    +8.6 / +125.6 /
                                    +170.2 ps          +179.3 ps
setup, shift, SS                    +699.4 ps          +680.3 ps
hold, both modes, SS / TT / FF      +19.3 / +11.5 /    +25.5 / +16.0 /
                                    +4.5 ps            +6.8 ps
Vt swaps in the ECO                 44                 14
power at TT (bench ``workload``)    134.96 mW          135.35 mW
  clock network                     4.487 mW           5.051 mW
  registers                         3.515 mW           3.551 mW
  combinational                     4.735 mW           4.730 mW
  hold cells                        0.206 mW           0.018 mW
  repair buffers                    1.832 mW           1.815 mW
  macros                            120.185 mW         120.185 mW
  leakage (all)                     2.200 mW           2.229 mW
IR drop                             2.26%              2.26%
DRC (judged / stock markers)        0 / 40,362         0 / 40,298
=================================== ================== ==================

The skew and insertion figures are sign-off's ``clock_skew_ns`` and
``clock_arrival_*``: the spread and the mean of the registers' clock
arrivals, worst over clocks and corners.

What each change gave
---------------------

- The scan order took the hold cells on scan links from 2,749 to 75. None of
  the 4,941 links within one leaf got one. It cost 5.6 mm of scan wire on the
  flops' outputs, which shows as 0.037 mW more switching in the registers.
- The delay cells repair an endpoint with one cell where buffers took two or
  three. Of the 427 hold cells, 401 are ``HB4xp67``.
- The tree took the ``clk`` insertion from 407.7 to 298.0 ps at SS and the
  skew from 73.1 to 55.4 ps, with 463 fewer clock cells. It costs power. The
  tree buffers (``clkbuf*``, now SLVT) draw 3.359 mW against 2.895, and the
  193 ``BUFx8`` that give a leaf group its own driver before its delay stages
  (``clock_leaf*``) draw 0.627 mW. The balancing stages and the builder's
  delay buffers that went out drew 0.723 mW, and their successors 0.081.
- Together the block draws 0.39 mW (0.29%) more than route_8, although its
  cell area is 217 um2 smaller.

Hold margins
------------

The repair stages now write the FF hold slack of every endpoint under 40 ps,
and ``scripts/hold_margins.py`` sets them against sign-off's slack of the
same endpoint. Of the endpoints under 20 ps in the flow's view, sign-off read
them worse by at most:

=================== ========== ======== ======== ========
estimate            endpoints  1%       0.1%     worst
=================== ========== ======== ======== ========
after the tree      3,342      2.63 ps  5.30 ps  7.17 ps
global route        3,036      2.81 ps  4.55 ps  7.62 ps
=================== ========== ======== ======== ========

Both worst cases are ``u_afe_if.history[47]/D``. Run hold_1 gave 8.6 and
6.5 ps on route_3, and 1.6 ps more lost in the incremental routing after the
repair at global route. The margin of 10 ps therefore stays at both stages:
it covers the worst loss of 7.6 ps and the 1.6 ps of routing with 0.8 ps to
spare. Sign-off's worst hold is +6.8 ps at FF, on ``u_timing_loop.z_ki``'s
scan input as in route_8.

Pictures
--------

``route_10_units.png`` is the final database with the cells coloured by unit
(``scripts/unit_cells.py``, ``flow/unit_picture.tcl``).
``python3 tests/views/read_back.py`` on this build (on 8 threads, beside
nothing else) read the views back at a one-instance top and printed
``read_back: PASS every view``.

``scan_order_after.png`` and ``scan_order_after_leaf.png`` are this run's
chains (``scripts/chain_picture.py`` on its ``6_final.odb``), against
route_8's in ``scan_order_before.png`` and ``scan_order_before_leaf.png``.

Not run or not met
------------------

- Total power is 0.39 mW above route_8's, against the aim of no rise. The
  cause is the clock network (above). Smaller separation buffers in front of
  the leaf groups, or balancing that needs fewer of them, is the next thing to
  try. It was not tried, because the latency stands only 2 ps under 300 ps
  and every such change moves it.
- ``clk`` insertion meets the 300 ps aim by 2.0 ps. The flow's estimate on
  the final database with its SPEF read 318.6 ps (route_8: 433.9 against
  sign-off's 407.7).
- This is not the release build: the clean ``make signoff`` and the
  ``--release`` run of release 1.1 have not run.
