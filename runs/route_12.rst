Run route_12: loop mends, 1.6:1 outline, kit Liberty in the views
=================================================================

Run ``route_12`` built commit e12d956 from an empty build folder on 12
threads: the timing loop's integrator holds at the phase limits and a
``PHASE`` write clears it, the FIR's taps after the main tap leak, the outline
is 205.632 x 128.520 um, the stack script no longer edits the kit's Liberty,
and the shift models free ``test_mode`` instead. The flow and the clock tree
are route_10's otherwise.

Its first sign-off (``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` with
the views of this build committed, f531278) failed one check:

::

    FAIL  electrical   11 of 13 items passed
      slew/func/SS   1 pins over; worst place22188/A 0.3379 ns (at most 0.32)
      slew/shift/SS  1 pins over; worst place22188/A 0.3379 ns (at most 0.32)

``place22189`` (``BUFx2``, RVT) drives three ``AO21`` gates and the buffer
``place22188`` over 168 um of wire in the southern part of the core, from x =
62 um to 167 um. The commit message of d8cf2a3 gives 35 um, which was read
with the wrong database unit. The flow's
own extraction of the routed database gave the same 337.89 ps, but the ECO
stage looked at setup and hold only. It now also counts the pins over their
slew limit in each mode and swaps their drivers one flavour faster, which
keeps the footprint and every wire (d8cf2a3). Here one swap to LVT cleared
the pin:

::

    before: func setup 4.6 ps at SS, hold 8.0 ps at FF; shift setup 674.5 ps at SS, hold 8.0 ps at FF
    cells swapped to a faster Vt: 1
      place22189 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
    pins over their slew limit: 0
    after: func setup 4.6 ps at SS, hold 8.0 ps at FF (scan_en free)

The ECO stage, fill, final database, GDS and views then ran again at d8cf2a3.
The timing models, LEF and pin order came out equal to the committed ones.
``NUM_CORES=2 python3 tests/views/read_back.py`` on the final build printed
``read_back: PASS every view``.
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at d8cf2a3 ended in
SIGNOFF PASS, 29 passed (``runs/signoff_12.txt``).

Stage times on 12 threads: synthesis 1.8 min, floorplan to grid 2.1, global
placement 10.5, scan chains, repair and detailed placement 3.0, tree 2.7, scan
order 0.3, repair after the tree 2.0, global route 7.0 (no overflow),
detailed route 18.7 (0 violations), ECO 4.7 (6.0 with the slew swap), fill,
final and GDS 1.9, views 4.4. The make signoff took about 12 minutes.

This build is not the release build, because its stages before the ECO ran at
e12d956. Run ``route_13`` repeated it from a clean clone, and release 1.1 was
made on that build.

Outline
-------

The core is 3,728 sites by 460 rows (201.312 x 124.200 um), 3 rows lower and
24 sites wider than before, so the die with its 2.16 um margin is exactly
1.6:1 and 26,427.8 um2 against the limit of 26,430. The floorplan check
measures the die now. On a copy of this build's grid database with the old
die it failed, and on this build it passes:

::

    FAIL outline 204.336 x 129.330 um, aspect 1.5800 (target 1.6, long side east-west)
    ok   outline 205.632 x 128.520 um, aspect 1.6000 (target 1.6, long side east-west)

The macros keep their rows, flush with the core's north and south edges. The
feed rows of the drop check are 19.24 um apart (``scripts/power_sources.py``),
and sign-off's drop is 2.27% (15.9 mV) against 2.26% in route_10.

Before and after
----------------

Route_10 figures come from its sign-off (``runs/route_10.rst``), route_12's
from ``report.json`` of the passing sign-off and ``scripts/report_groups.py``
on the build.

=================================== ================== ==================
figure                              route_10           route_12
=================================== ================== ==================
cells after synthesis               70,602             69,531
cells (sign-off)                    81,659             81,563
cell area (sign-off)                9,900.4 um2        9,885.2 um2
SLVT share                          8.9%               8.6%
wire length (sign-off)              381,735 um         376,511 um
utilization (routed)                55.1%              55.0%
hold cells                          427                422
  after the tree / at global route  403 / 24           379 / 43
  delay cells / buffers             401 / 26           398 / 24
``clk`` insertion SS / TT / FF      298.0 / 229.1 /    302.4 / 232.9 /
                                    190.6 ps           194.0 ps
``hclk`` insertion SS / TT / FF     137.5 / 102.1 /    139.0 / 103.1 /
                                    82.5 ps            83.2 ps
skew between registers (worst)      55.4 ps            45.4 ps
port registers from the mean        25.4 ps            21.0 ps
setup, func, SS / TT / FF           +8.6 / +125.6 /    +4.6 / +137.1 /
                                    +179.3 ps          +181.2 ps
setup, shift, SS                    +680.3 ps          +674.5 ps
hold, both modes, SS / TT / FF      +25.5 / +16.0 /    +27.7 / +16.7 /
                                    +6.8 ps            +8.0 ps
Vt swaps in the ECO                 14                 1 (slew)
power at TT (bench ``workload``)    135.35 mW          135.20 mW
  clock network                     5.051 mW           4.837 mW
IR drop                             2.26%              2.27%
DRC (judged / stock markers)        0 / 40,298         0 / 40,012
coverage, lines / branches          643 of 651 /       650 of 654 /
                                    233 of 237         236 of 238
mutants, default draw               28 of 30, 19 of 20 28 of 30, 19 of 20
=================================== ================== ==================

The shift models have 309 timing groups at each corner (305 before), since
``test_mode`` is free while they are written. The hand-off shift SDC holds it
at 1.

A trial build of the new outline with the flow of b6cf54c, on the RTL before
the loop mends (12 threads), was stopped after global route, when the mends
were ready. Its placement ended at -1.3 ps and its global route estimate at
-24.6 ps, against -1.2 and -17.9 ps in route_12, which reached +4.6 ps after
detailed routing.

Not run or not met
------------------

- ``clk`` insertion is 302.4 ps at SS against the project's aim of 300 ps,
  and power is 135.20 mW against release 1.0.2's 134.96 mW. Both aims are the
  project's own. The tree is route_10's, and the difference comes with the
  new placement.
- The lowest setup slack is +4.6 ps at SS (route_10: +8.6).
- The ECO's slew repair swaps Vt only. A pin that stays over its limit with an
  SLVT driver is left for sign-off to report.
