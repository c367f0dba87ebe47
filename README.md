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


![floorplan of run route_10, cells coloured by unit](runs/route_10_units.png)

Run `route_10`, routed. The 16 table macros sit in two rows of eight, with the
M7 straps (white, vertical) and M6 straps (grey, horizontal). Standard cells
are coloured by unit: green AFE registers and interpolators, yellow FIR, cyan
FIR LMS, magenta slicer, red table engines, dark green output adders, purple
timing and gain loops, blue AHB slave and registers. Samples enter at the west
edge and detector outputs leave at the east. A cell that is not a flop is
shown in the unit of the nearest flop it feeds (`scripts/unit_cells.py`).
Route_10 has the placement of releases 1.0.1 and 1.0.2 up to the clock tree.

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | b7c5b1a | `route_5` | SIGNOFF PASS, 29 passed (record run at d356cbb, `runs/signoff_5.txt`); `--release` at b7c5b1a: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0.txt`) | first signed-off release; the ECO repairs setup by same-footprint Vt swaps |
| 1.0.1 | 923f75f | `route_6` | SIGNOFF PASS, 28 passed (record run at 8a55173, `runs/signoff_6.txt`); `--release` at 923f75f: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0_1.txt`) | RTL and flow as in 1.0; three new bench cases and a cycle-by-cycle check of the AFE codes after each reset (`runs/mutants_1.rst`); limitations of the loops described (`doc/plan.rst`); timing models of its own build |
| 1.0.2 | 590514a | `route_8` | SIGNOFF PASS, 29 passed (record run at 0991f36 from a clean build, `runs/signoff_8.txt`); `--release` at 590514a: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0_2.txt`) | cells are mirrored by an own pass in a fixed order (`flow/mirror.tcl`), so a clean build repeats (`runs/route_7.rst`) |

Release 1.0.2 is the last release. Its layout and models are those of
release 1.0.1, and it came from a clean build whose sign-off passed `rebuilt`
against models that it did not write (`runs/route_7.rst`).

The flow has changed since, for release 1.1, and the RTL has not. The chains
are stitched again after the clock tree in its order (`flow/scan_order.tcl`),
hold is repaired with the kit's delay cells first (`flow/hold.tcl`), and the
`clk` tree is rebuilt with SLVT buffers and a branch of its own for the
macros (`flow/cts.tcl`). Run `route_10` built these changes from route_8's
placement and signed off with the timing models that it wrote: `make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record` at 2bbdd9f gave SIGNOFF PASS, 28 passed
(`runs/signoff_10.txt`, `runs/route_10.rst`). That clone had no lock folder
beside it, so lock was not compared there; `signoff lock` in this checkout
passes. Release 1.1 is not made yet: it needs a clean `make signoff` that
repeats route_10 with `rebuilt` equal, then `--release` and the DRC draws of
seeds 2 to 5. The views in `views/` are route_10's. Nothing is pending
(`signoff/pending` is empty).

Commit 41b2351 then changed two settings of the tree to take the power back:
no dummy loads from the tree builder, and a `BUFx4` instead of a `BUFx8` in
front of an early leaf group (`runs/cts_1.rst`, variant 10). Its build,
`route_11`, drew 134.62 mW with `clk` at 297.2 ps and 343 hold cells, but
failed sign-off's `electrical` check on one scan input at the start of a
chain, 197 um from its port (349 ps of slew against 320 ps at SS,
`runs/route_11.rst`). The flow and the views at the head are therefore
route_10's again.

The figures below come from `route_10` at 2bbdd9f, with route_8's (release
1.0.2) beside them where they changed.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | setup +8.6 ps at SS, hold +6.8 ps at FF, both modes (route_8: +6.4 and +4.5) | `route_10` sign-off, 2bbdd9f |
| `clk` insertion delay | project aim 300 ps at SS | 298.0 ps at SS, 190.6 ps at FF (route_8: 407.7 and 235.3) | `route_10` sign-off |
| skew between registers | project aim: no worse than release 1.0.2 | 55.4 ps (route_8: 73.1) | `route_10` sign-off |
| hold cells | project aim 600 | 427, of them 401 delay cells (route_8: 3,236 buffers) | `route_10` |
| throughput | at least 4 samples per cycle | 4.0 | `route_10` sign-off bench `workload` |
| timing loop latency | at most 14 cycles | 9 | `route_10` sign-off bench `latency` |
| cells | about 50,000 (locked limit 100,000) | 70,602 after synthesis, 81,659 routed (route_8: 84,990) | `route_10` |
| cell area | project aim: no rise | 9,900 um2 (route_8: 10,118) | `route_10` sign-off |
| SLVT share | at most 25% of cells | 8.9% (`check_slvt`, 7,259 cells) | `route_10` |
| utilization | 50% at the start | 50.0% at the start, 55.1% routed | `route_10` |
| outline | 1.6:1, long side east-west, die at most 26,430 um2 | 200.016 x 125.010 um core (1.60:1), 204.336 x 129.330 um die (26,427 um2) | `route_10` |
| scan chains | at most 600 flops | 16 chains (15 on clk, 1 on hclk), all 5,515 flops, longest 361, 4,941 of 5,499 links within one leaf clock net; every chain shifts a pattern in the order of the scan description through the final netlist | `route_10` |
| strap share on M6 and M7 | at most 20% of tracks | 14.1% and 15.8% | `route_10` |
| static IR drop | 3% per rail, 2 mW per macro | 2.26% (15.8 mV) on VSS, 2.26% on VDD, each macro at its Liberty power plus 2 mW | `route_10` sign-off |
| DRC | no error beyond a stock block's | 0 judged markers | `route_10` sign-off |
| no shape on M8 or M9 | none in the GDS | none (`check_gds_layers`) | `route_10` |
| coverage | 90% of lines and branches | passes (4 of 4 items) | `route_10` sign-off |
| mutants | 26 of 30 and 14 of 20 | 28 and 19 of the default draw | `route_10` sign-off |
| power | no limit; project aim: no rise | 135.35 mW at TT, bench `workload` (route_8: 134.96), not met | `route_10` sign-off |

Known weakness of the drop check: its solver joins a feed point only to a node
of its own mesh and leaves out the others without a message, so each feed is
given as three points along the strap (`runs/grid_1.rst`).

RTL freeze: the RTL was frozen at commit 4999072. One change has been made
since, with the coverage report as its reason (the unreachable phase clamp of
`rdc_timing_loop`, listed in `doc/verification.rst` under Changes after the
RTL freeze).

Known weaknesses:

- Release 1.1 is not made. Route_10 is not a clean build, and its models
  were committed from the build that sign-off judged, as for release 1.0.1.
- Power rose by 0.39 mW (0.29%) against release 1.0.2, although cell area
  fell by 217 um2. The SLVT tree buffers draw 0.46 mW more than the LVT ones
  did, and the 193 buffers that give a leaf group its own driver before its
  delay stages draw 0.63 mW, against 0.64 mW saved in balancing stages and
  hold cells (`runs/route_10.rst`). Run `route_11` took the power back
  (134.62 mW) but failed the slew limit on one scan input (below).
- A chain of the tree order can start or end anywhere in the die, and its
  port net can be 200 um or more long. In route_11 one such net broke the
  slew limit at SS (349 ps against 320 ps). The chain ends are not yet
  matched to the nearest ports (`runs/route_11.rst`).
- The `clk` insertion delay meets the 300 ps aim by 2.0 ps at SS. The flow's
  own estimate after the tree reads about 40 ps high, and any change of the
  tree moves the figure.
- The scan order adds 5.6 mm of scan wire (17.24 mm between flop centres
  against 11.63), because a leaf cluster is looser than a placement band
  (`runs/route_9.rst`).
- The widest gated groups (`u_fir.gclk_product`, 432 registers, and
  `u_fir_lms.gclk_q`, 312) set the latest arrivals, since one gate drives each
  of them. Cloning a gate per region was not tried (`runs/cts_1.rst`).
- The ECO stage repairs setup by same-footprint Vt swaps only
  (`runs/eco_2.rst`). A miss on a path that is already SLVT throughout, after
  its registers are swapped too, stays a miss. A hold miss after routing goes
  to the older repair by buffers, whose detailed route left 2,066 spacing
  violations on clock nets in `route_4` (cause not traced) and which can stop
  on a pin that it did not touch (DRT-1231); that path has not run since,
  and route_10 did not need it.
- The flow repeats in what it hands off, not in every byte of its
  databases: from the global route on, two builds of one commit gave `.odb`
  files that differ in bytes while their content agrees (`runs/route_7.rst`).
  The GDS and SPEF carry a date. Repeatability was shown at 12 threads only,
  and not yet for the flow of route_10.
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
    python3 scripts/report_groups.py build/flow OUT
                         # cells, area, hold cells and scan links by group
    python3 scripts/report_power.py OUT/groups.tsv build/signoff/alewife_rdc
                         # sign-off's power by the same groups
    python3 scripts/hold_margins.py build/flow/reports build/signoff/alewife_rdc
                         # the flow's hold estimates against sign-off's
    openroad -no_init -no_splash -exit scripts/clock_tree_report.tcl
                         # where the clk latency accrues (CLOCK_REPORT_DATABASE)
    openroad -python -exit scripts/chain_picture.py --odb DB --out PNG
                         # picture of the scan chains

`build/` may be a link to a folder outside the checkout. Every result is rebuilt
from committed files.
