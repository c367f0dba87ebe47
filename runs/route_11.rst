Run route_11: the clock tree without dummy loads and with smaller leaf drivers
=============================================================================

Run route_10 met the latency and hold aims but drew 0.39 mW more than route_8,
all of it in the clock network. Run ``route_11`` builds commit 41b2351, which
changes two settings of the tree (run cts_1, variant 10): the tree builder
adds no dummy loads, and an early leaf group gets a ``BUFx4`` of its own
before its delay stages instead of a ``BUFx8``. Everything else is as in
route_10. It was built from route_8's placement on 12 threads, like
route_10. Its timing models were committed (6875dde), and ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`` at that commit failed one check,
``electrical``, while the others that had finished passed. The models and the
tree of route_11 were then taken back out (ee073ec, e028c80), so the flow and
views at the head of the repository are route_10's again.

Stage times on 12 threads: tree 3.6 min, scan order 0.3, repair after the
tree 4.4, global route 11.4, detailed route 32.2 (0 violations), ECO 7.8, with nothing to swap (setup +8.7 ps, hold +7.1 ps after routing).

=================================== ============ ============ ============
figure                              route_8      route_10     route_11
=================================== ============ ============ ============
hold cells                          3,236        427          343
  after the tree / at global route  2,967 / 269  403 / 24     313 / 30
clock network cells                 2,136        1,673        1,324
clock network area                  320.2 um2    302.1 um2    243.8 um2
cells (sign-off)                    84,990       81,659       81,188 (``check_slvt``)
cell area (sign-off)                10,117.5 um2 9,900.4 um2  9,829.1 um2
``clk`` insertion SS / FF           407.7 /      298.0 /      297.2 /
                                    235.3 ps     190.6 ps     190.1 ps
skew between registers              73.1 ps      55.4 ps      54.8 ps
setup / hold (worst, SS / FF)       +6.4 / +4.5  +8.6 / +6.8  +8.7 / +7.1
setup at global route (flow)        -51.6 ps     -52.8 ps     -36.3 ps
Vt swaps in the ECO                 44           14           0
power at TT (bench ``workload``)    134.96 mW    135.35 mW    134.62 mW
  clock network                     4.487 mW     5.051 mW     not read
  leakage (all)                     2.200 mW     2.229 mW     2.225 mW
wire length (sign-off)              377,542 um   381,735 um   380,451 um (db)
=================================== ============ ============ ============

The route_11 figures of insertion, skew and power were read from the sign-off
run's own files (``timing/func/*/sta.tsv`` and ``power/instances.tsv`` plus
sign-off's 2 mW per macro), since the run's ``report.json`` was not written
before this record, and the wire length, cells and area from the database
(``scripts/report_groups.py``). Setup and hold are the flow's extracted
figures after routing.

The miss
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 383 s
           fail slew/func/SS: 1 pins over; worst u_timing_loop.last_y[7]$_SDFF_PP0_/SI 0.3493 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_timing_loop.last_y[7]$_SDFF_PP0_/SI 0.3493 ns (at most 0.32)

The pin is the first flop of a chain. Its scan input comes from the
``scan_in`` port buffer at (31.6, 1.6) um through 197 um of wire and one
``BUFx12`` that the repair at global route added. The tree order starts a
chain wherever the cut of the order falls, up to about 300 um from its port
(design review case 35), and route_10's chain starts happened to meet the
limit. The fix is in the scan order, not in the tree: give each chain the
port whose buffer lies nearest its first flop, or stitch a repeater beside the
port, and repair slew again after the restitch. Neither was tried.

Apart from this pin, route_11 met every aim of the change: ``clk`` at
297.2 ps at SS with 54.8 ps of skew, 343 hold cells, cell area 9,829 um2 and
134.62 mW, under route_8's 134.96 mW. Its clock network has 1,324 cells
(243.8 um2) against route_10's 1,673.
