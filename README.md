# Alewife-RDC

Alewife-RDC is the read front end of a HAMR hard-disk SoC. It takes four 6-bit
ADC samples per core clock from the AFE, resamples them with a 4-tap, 32-phase
interpolator, equalizes them with a linear FIR and a table-based second-order
(Volterra) correction, and hands four 10-bit samples with their tentative bits
to the detector. A Mueller-Muller timing loop steers the interpolator phase, a
gain loop returns VGA and offset codes to the AFE, and an AHB-Lite slave sets
the loops and preloads the 16 correction tables. The block is one flat level,
`alewife_rdc`, built in ASAP7 on a seven-layer metal stack (M1 to M7) for a
1.0 GHz core clock.

![floorplan of run route_3, cells coloured by unit](runs/route_3_units.png)

Run `route_3`, routed. The 16 table macros sit in two rows of eight, with the
M7 straps (white, vertical) and M6 straps (grey, horizontal). Standard cells
are coloured by unit: green AFE registers and interpolators, yellow FIR, cyan
FIR LMS, magenta slicer, red table engines, dark green output adders, purple
timing and gain loops, blue AHB slave and registers. Samples enter at the west
edge and detector outputs leave at the east. A cell that is not a flop is
shown in the unit of the nearest flop it feeds (`scripts/unit_cells.py`).

The block is **not signed off**. The table gives the specification's targets
against the latest measurement, each with its run: `route_4` (a clean clone of
commit fce8162, resumed from its ECO stage at 02c0b71 on branch `route-4`) where
it measured the figure, otherwise `signoff_3` of commit 3547e38. Since then the V6
markers have been traced to pdngen's default via arrays in the M2 to M7 stacks
and cleared on a grid-only stream (`runs/drc_1.rst`), the outline has been
frozen, the unreachable phase clamp removed, the hold repair margins set from
the measured spread (`runs/hold_1.rst`), an ECO stage added after routing
(`runs/eco_1.rst`), and the views, pin order, scan description and planted
faults made part of `make signoff`. Run `route_4` of these changes
(`runs/route_4.rst`) placed at -1.2 ps and routed at -17.7 ps of setup at SS
on three endpoints (the table read mux of `u_regs` and the timing loop's `z`).
Its ECO repaired them in estimate, but the ECO's detailed route ended with
2,066 violations on the clock nets, so the run went on with the routed
database unchanged. Its sign-off run passes DRC on the routed layout (the V6
class is gone, no new class), LVS, routing, the comparison with the RTL,
equivalence, gate simulation, electrical, clocks and hold, and fails setup by
17.7 ps. `signoff/pending` lists what is open: slack, `record` and the
committed views (`rebuilt`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | **setup -17.7 ps at SS** (3 endpoints), hold +5.6 ps at FF, both modes | `route_4` sign-off, fce8162 + 02c0b71 |
| placement timing | WNS >= -50 ps at SS | -1.2 ps | `route_4`, fce8162 |
| throughput | at least 4 samples per cycle | 4.0 | `signoff_3` bench `workload` |
| timing loop latency | at most 14 cycles | 9 | `signoff_3` bench `latency` |
| cells | about 50,000 (locked limit 100,000) | 70,618 after synthesis, 84,961 routed with buffers and hold cells | `route_4`, fce8162 |
| SLVT share | at most 25% of cells | 8.1% (`check_slvt`) | `route_4` |
| utilization | 50% at the start | 56.3% routed | `signoff_3` |
| outline | 1.6:1, long side east-west, die at most 26,430 um2 | 200.016 x 125.010 um core (1.60:1), 204.336 x 129.330 um die (26,427 um2), 50.0% at the start | `route_4` |
| scan chains | at most 600 flops | 16 chains (15 on clk, 1 on hclk), all 5,515 flops, longest 361; every chain shifts a pattern in the order of the scan description through the final netlist | `route_4` |
| strap share on M6 and M7 | at most 20% of tracks | 14.1% and 15.8% | `route_4` |
| static IR drop | 3% per rail, 2 mW per macro | 2.26% (15.8 mV), each macro at its Liberty power plus 2 mW | `route_4` sign-off |
| DRC | no error beyond a stock block's | 0 judged markers | `route_4` sign-off |
| no shape on M8 or M9 | none in the GDS | none (`check_gds_layers`) | `route_4` |
| coverage | 90% of lines and branches | passes (4 of 4 items) | `route_4` sign-off |
| power | no limit | 135.0 mW (default activity at TT) | `route_4` sign-off |

`runs/signoff.csv` holds the figures of `signoff_2`, written by `signoff run
--record`. The verdict lines of the `route_4` sign-off are in
`runs/signoff_4.txt` (27 passed; failed: slack, rebuilt, record). The earlier routed runs (`route_1`, `route_2`) are kept in `runs/`
for comparison.

Known weakness of the drop check: its solver joins a feed point only to a node
of its own mesh and leaves out the others without a message, so each feed is
given as three points along the strap (`runs/grid_1.rst`).

RTL freeze: the RTL was frozen at commit 4999072, on which every run in the
table was made. One change has been made since, with the coverage report as
its reason (the unreachable phase clamp of `rdc_timing_loop`, listed in
`doc/verification.rst` under Changes after the RTL freeze).

Known weaknesses, besides the open items above:

- The ECO's router redoes pin access for the whole block and can stop on a
  pin that the ECO did not touch (DRT-1231). The stage then routes that net
  again, at about half an hour a try at 12 threads.
- The hold repair still adds about 3,000 buffers, on scan links whose two flops
  hang from different clock branches. A chain order that keeps neighbours on
  one branch was not tried (`runs/hold_1.rst`).
- The balancing of the gated clock groups after the tree can delay a group's
  launch by 60 ps or more on a path that crosses the block (`route_4`).
- CI takes 26.6 minutes against an aim of 20, and places without timing
  (`runs/ci_1.rst`).
- The drop check loads each macro with its Liberty power plus 2 mW (7.5 mW),
  where the specification names 2 mW, and its solver leaves out a feed point
  that lands between its mesh nodes without a message.
- The shift-mode models of `views_1` lack arcs on the scan ports; the platform
  now times flops behind clock gates in shift mode, but the views have not been
  written again from a routed database with it.
- Carried from earlier runs: the timing loop's pull-in range, the FIR and
  timing-loop trade, the partial-response target that did not lock, gain-step
  rounding, the RVT FF Liberty warnings (STA-1111), the flow's own 65%
  utilization ceiling, and three mutant survivors that no port can show
  (`doc/testplan.rst`, Mutant survivors).

`signoff` can't judge three things, so the project's own scripts in `scripts/`
check them: the four-state reset run, the scan shift through every chain, and
the SLVT, strap, GDS-layer and chain targets (`make own-checks`).
Each of them and the floorplan check (`scripts/check_floorplan.py`) is seen to
fail on a planted fault (`tests/faults/`), which the sign-off run plants again
in a copy at every release.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, design review, verification and test plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model, channel generator and case generator |
| `tests/cases/` | test cases written by the model (generated, with their generator) |
| `tb/` | testbench, the table macro's simulation model, the four-state reset bench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `scripts/` | seven-layer stack script and the project's own checks |
| `flow/` | ORFS synthesis set-up and the project's own Tcl stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table and records of the runs that decided something |
| `views/` | committed abstract (LEF) and timing models (Liberty), written by `make views` |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy,
and the machine's `signoff` command, which is the project's sign-off. The ASAP7
kit is used as installed with the flow. `scripts/make_platform.py` derives the
seven-layer platform into `build/platform/` from it.

## Use

    make cases           # regenerate tests/cases from the model
    make model-test      # the model's self-checks
    make bench           # signoff: lock, design and the testbench on the RTL
    make place           # synthesis through detailed placement, in build/flow
    make route           # clock trees and routing
    make final           # fill, final database, DEF, netlist, SPEF and GDS
    make signoff         # everything from a clean checkout, the whole sign-off
                         # run and the project's own checks
    make views           # the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
                         # SDC) in build/flow/views
    python3 tests/views/read_back.py
                         # reads the views back in OpenROAD, OpenSTA and KLayout
    make pin-order       # pin order of the final database, for views/alewife_rdc_pins.csv
    make scan-chains     # scan description (STIL) of the final database
    make ci              # the test command that CI runs: model checks, the
                         # four-state reset run, signoff's lock, design, bench,
                         # coverage and mutants, the flow through placement
                         # (placed without timing) with its floorplan check,
                         # and signoff's early run

`build/` may be a link to a folder outside the checkout. Every result is rebuilt
from committed files.
