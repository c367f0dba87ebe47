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

![floorplan of run route_5, cells coloured by unit](runs/route_5_units.png)

Run `route_5` (release 1.0), routed. Release 1.0.1 (`route_6`) has the same
placement apart from nine cells mirrored the other way, and release 1.0.2
(`route_8`) has route_6's layout, with a final DEF equal byte for byte. The 16 table macros sit in two rows of eight, with the
M7 straps (white, vertical) and M6 straps (grey, horizontal). Standard cells
are coloured by unit: green AFE registers and interpolators, yellow FIR, cyan
FIR LMS, magenta slicer, red table engines, dark green output adders, purple
timing and gain loops, blue AHB slave and registers. Samples enter at the west
edge and detector outputs leave at the east. A cell that is not a flop is
shown in the unit of the nearest flop it feeds (`scripts/unit_cells.py`).

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | b7c5b1a | `route_5` | SIGNOFF PASS, 29 passed (record run at d356cbb, `runs/signoff_5.txt`); `--release` at b7c5b1a: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0.txt`) | first signed-off release; the ECO repairs setup by same-footprint Vt swaps |
| 1.0.1 | 923f75f | `route_6` | SIGNOFF PASS, 28 passed (record run at 8a55173, `runs/signoff_6.txt`); `--release` at 923f75f: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0_1.txt`) | RTL and flow as in 1.0; three new bench cases and a cycle-by-cycle check of the AFE codes after each reset, answering the mutant draws of seeds 2 and 3 (`runs/mutants_1.rst`); limitations of the loops described (`doc/plan.rst`); timing models of its own build |
| 1.0.2 | 590514a | `route_8` | SIGNOFF PASS, 29 passed (record run at 0991f36 from a clean build, `runs/signoff_8.txt`); `--release` at 590514a: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0_2.txt`) | cells are mirrored by an own pass in a fixed order (`flow/mirror.tcl`), so a clean build repeats: two builds of 0991f36 gave the same DEF, netlist and models, equal to release 1.0.1's (`runs/route_7.rst`) |

Release 1.0.1 did not come from one `make signoff`. Run `route_6` built it from
a clean clone, but the mirroring pass at the end of the repair after the tree
flipped nine cells otherwise than in route_5, so its timing models differed
from the committed ones and the sign-off at the end of that `make signoff`
failed `rebuilt` (`runs/route_6.rst`); its own models were then committed
(8a55173) and signed off on the same build.

Release 1.0.2 comes from a clean build. Commit 0991f36 replaces the placer's
mirroring pass, whose order follows memory addresses, by an own pass in an
order that the database fixes (`flow/mirror.tcl`). Two builds of 0991f36 ran
side by side at 12 threads (`runs/route_7.rst`): `route_7` from route_6's
stages up to the resize, `route_8` from a clean clone with an empty build
folder. Every database through the repair after the tree was byte for byte
alike in the two; the final DEF and netlist of both equal route_6's byte for
byte, the GDS differs only in its date fields and the SPEF in its date line,
and the timing models, abstract and pin order equal the committed ones.
In route_8's clone, `make final views own-checks pin-order NUM_CORES=12`
(the steps of `make signoff` before the sign-off run) built everything, and
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` at 0991f36 then found
every stage up to date and ended in SIGNOFF PASS (29 passed), `rebuilt` and `lock` included, with
no model committed from that build. The figures that it recorded equal those
in `runs/signoff.csv` line for line, so that file did not change, and
`signoff run signoff/alewife_rdc.toml --release` ran on the same build at
590514a, which adds only records and documents to 0991f36: SIGNOFF PASS, 31
passed, seven planted faults caught, record equal. The flow steps and the
record run were two make invocations in one clean clone and build at
0991f36, not one. The block is signed off. Nothing is pending
(`signoff/pending` is empty). The figures below come from `route_8` unless the
row names another run; they equal route_6's.

Setup closed after routing: the routed database missed by 7.4 ps at SS, and
the ECO stage swapped 44 cells to a faster flavour of the same footprint,
which moves no wire (`runs/eco_2.rst`), to +6.4 ps. The earlier ECO, which
resized and rerouted, had left 2,066 violations on clock nets in `route_4`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | setup +6.4 ps at SS, hold +4.5 ps at FF, both modes | `route_8` sign-off, 0991f36 |
| placement timing | WNS >= -50 ps at SS | -1.2 ps | `route_8`, 0991f36 |
| throughput | at least 4 samples per cycle | 4.0 | `route_8` sign-off bench `workload` |
| timing loop latency | at most 14 cycles | 9 | `route_8` sign-off bench `latency` |
| cells | about 50,000 (locked limit 100,000) | 70,618 after synthesis (70,602 counted by sign-off), 84,990 routed with buffers and hold cells | `route_8` |
| SLVT share | at most 25% of cells | 8.1% (`check_slvt`, 6,917 cells) | `route_8` |
| utilization | 50% at the start | 50.0% at the start, 55.9% routed | `route_8` |
| outline | 1.6:1, long side east-west, die at most 26,430 um2 | 200.016 x 125.010 um core (1.60:1), 204.336 x 129.330 um die (26,427 um2) | `route_8` |
| scan chains | at most 600 flops | 16 chains (15 on clk, 1 on hclk), all 5,515 flops, longest 361; every chain shifts a pattern in the order of the scan description through the final netlist | `route_8` |
| strap share on M6 and M7 | at most 20% of tracks | 14.1% and 15.8% | `route_8` |
| static IR drop | 3% per rail, 2 mW per macro | 2.26% (15.8 mV) on VSS, 2.26% on VDD, each macro at its Liberty power plus 2 mW | `route_8` sign-off |
| DRC | no error beyond a stock block's | 0 judged markers; four more draws of 55 windows each (seeds 2 to 5) also 0, on route_8's, route_6's and route_5's databases (`runs/drc_2.rst`) | `route_8` sign-off |
| no shape on M8 or M9 | none in the GDS | none (`check_gds_layers`) | `route_8` |
| coverage | 90% of lines and branches | passes (4 of 4 items) | `route_8` sign-off |
| mutants | 26 of 30 and 14 of 20 | 28 and 19 of the default draw; 29 and 16 (seed 2), 29 and 18 (seed 3) | `route_8` sign-off, `mutants_1` |
| power | no limit | 135.0 mW (bench `workload` at TT) | `route_8` sign-off |

The earlier routed runs (`route_1` to `route_5`) are kept in `runs/` for
comparison.

Known weakness of the drop check: its solver joins a feed point only to a node
of its own mesh and leaves out the others without a message, so each feed is
given as three points along the strap (`runs/grid_1.rst`).

RTL freeze: the RTL was frozen at commit 4999072. One change has been made
since, and `route_5` to `route_8` were built with it, with the coverage report as its
reason (the unreachable phase clamp of `rdc_timing_loop`, listed in
`doc/verification.rst` under Changes after the RTL freeze).

Known weaknesses:

- The ECO stage repairs setup by same-footprint Vt swaps only
  (`runs/eco_2.rst`). A miss on a path that is already SLVT throughout, after
  its registers are swapped too, stays a miss. A hold miss after routing goes
  to the older repair by buffers, whose detailed route left 2,066 spacing
  violations on clock nets in `route_4` (cause not traced) and which can stop
  on a pin that it did not touch (DRT-1231); that path has not run since.
- The flow repeats in what it hands off, not in every byte of its
  databases. Two builds of 0991f36 (`route_7`, `route_8`) gave the same
  databases through the repair after the tree and the same final DEF,
  netlist and models, but from the global route on their `.odb` files differ
  in bytes although their logs and a dump of instances, nets, pins, guides and
  access points agree; which part of the file differs was not found
  (`runs/route_7.rst`). The GDS carries the date of its writing and the SPEF
  a date line, so those two files never repeat byte for byte. Repeatability
  was shown at 12 threads only.
- The hold repair still adds about 3,000 buffers, on scan links whose two flops
  hang from different clock branches. A chain order that keeps neighbours on
  one branch was not tried (`runs/hold_1.rst`).
- The balancing of the gated clock groups after the tree can delay a group's
  launch by 60 ps or more on a path that crosses the block (`route_4`).
- CI meets its 20 minute aim only on an idle machine: 19.2 minutes with the
  Makefile's 8 cores and nothing else running (`runs/ci_4.rst`), 21.7 with
  other work beside it (`runs/ci_3.rst`). The flow lane sets the time, and it
  places without timing.
- The drop check loads each macro with its Liberty power plus 2 mW (7.5 mW),
  where the specification names 2 mW, and its solver leaves out a feed point
  that lands between its mesh nodes without a message.
- The block has about 70,600 cells after synthesis against the requirement's
  "about 50,000"; no allowed tap count reaches it, and the slicer and table
  engines compute every candidate before selecting (about 6,000 cells), kept
  for timing (`doc/plan.rst`, Size).
- The loops have four known limitations, each described with its figure in
  `doc/plan.rst` (Limitations of the loops): pull-in is tested only at the
  default loop gains, the adapting FIR still moves the phase slowly, the
  target [1 3 2] does not lock, and the gain step's rounding biases the
  amplitude high by about 1/16 of an ADC LSB.
- The kit's RVT SIMPLE library at FF is a later release than the other
  corners, and OpenSTA finds no matching SS arc for its XOR, XNOR and
  half-adder cells (STA-1111, 28 warnings), so hold at FF on those cells may
  be off (`runs/place_2.rst`). The floorplan check's 65% ceiling on placed
  utilization is the project's own figure, not the specification's.
- Mutant survivors that no port can show are argued in `doc/testplan.rst`
  (Mutant survivors).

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
    signoff run signoff/alewife_rdc.toml --release
                         # the release bars and planted faults, after a
                         # make signoff SIGNOFF_FLAGS=--record on the same
                         # build (signoff refuses --record with --release)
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
    python3 model/probe_loops.py
                         # the figures of the loops' known limitations

`build/` may be a link to a folder outside the checkout. Every result is rebuilt
from committed files.
