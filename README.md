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


![floorplan of run route_16, cells coloured by unit](runs/route_16_units.png)

Run `route_16`, routed. The 16 table macros sit in two rows of eight, with the
M7 straps (white, vertical) and M6 straps (grey, horizontal). Standard cells
are coloured by unit: green AFE registers and interpolators, yellow FIR, cyan
FIR LMS, magenta slicer, red table engines, dark green output adders, purple
timing and gain loops, blue AHB slave and registers. Samples enter at the west
edge and detector outputs leave at the east. A cell that is not a flop is
shown in the unit of the nearest flop it feeds (`scripts/unit_cells.py`).
The outline is 205.632 x 128.520 um (1.6:1).

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | b7c5b1a | `route_5` | SIGNOFF PASS, 29 passed (record run at d356cbb, `runs/signoff_5.txt`); `--release` at b7c5b1a: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0.txt`) | first signed-off release; the ECO repairs setup by same-footprint Vt swaps |
| 1.0.1 | 923f75f | `route_6` | SIGNOFF PASS, 28 passed (record run at 8a55173, `runs/signoff_6.txt`); `--release` at 923f75f: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0_1.txt`) | RTL and flow as in 1.0; three new bench cases and a cycle-by-cycle check of the AFE codes after each reset (`runs/mutants_1.rst`); limitations of the loops described (`doc/plan.rst`); timing models of its own build |
| 1.0.2 | 590514a | `route_8` | SIGNOFF PASS, 29 passed (record run at 0991f36 from a clean build, `runs/signoff_8.txt`); `--release` at 590514a: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_0_2.txt`) | cells are mirrored by an own pass in a fixed order (`flow/mirror.tcl`), so a clean build repeats (`runs/route_7.rst`) |
| 1.1 | 9d47ffe | `route_13` | SIGNOFF PASS, 29 passed (record run at 707fb1f from a clean build, `runs/signoff_13.txt`); `--release` at 9d47ffe: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal; `--only drc` with seeds 2 to 5 passed each (`runs/release_1_1.txt`) | timing loop kept in lock (integrator hold at the phase limits, PHASE write clears it, leakage on the FIR taps after the main tap); 1.6:1 outline; clock tree, scan order and hold repair of route_10; endpoint gate, stack script and kit Liberty in the views; ECO slew swap; route_13 repeats route_12 byte for byte in its final DEF and netlist |
| 1.2 | 8611368 | `route_14` | SIGNOFF PASS, 29 passed (record run at 52e0fa1 from a clean build, `runs/signoff_14.txt`); `--release` at 8611368: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal; `--only drc` with seeds 2 to 5 passed each (`runs/release_1_2.txt`) | the timing detector's bias puts the loop in the middle of the slicer's error-free window, and the gain error weights each sample by its target level; five new bench cases and `slip` back on the bench channel; views of route_14 (LEF and pin order unchanged) |
| 1.3 | 818ba09 | `route_16` | SIGNOFF PASS, 29 passed (record run at 0873500 from a clean build, `runs/signoff_16.txt`); `--release` at 8b459f7 failed on a stale fault patch (`runs/release_1_3_first.txt`); `--release` at 818ba09: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_3.txt`) | loops on a reference pulse: Mueller-Muller detector on the linear error, erasure in the FIR's LMS, leaks on every tap, rounded gain and offset steps; the detector's sum in two parts up to the step and a delay target for ABC's `map`; nine new bench cases; views of route_16 (LEF and pin order unchanged) |

Release 1.3 is the last release, and the figures below are its own. Its
loops take their errors against a reference pulse (the target moved later by
9/32 of its central difference), the timing detector is the Mueller-Muller
error of that linear error, the FIR leaves out lanes whose error shows a wrong
decision and leaks every tap towards its reset value, and the gain and offset
steps round to nearest with 12 bits below the codes (`doc/plan.rst`, Slicer,
Linear FIR and its LMS, Timing loop, Gain and offset loops, Limitations of the
loops). On the model, start-ups on the non-linear readback at AFE gain 0.85
with +0.9 LSB now lock (512 of 512), and every FIR tap can be opened to the
LMS while the loops run (90 runs on five channels). The bench cases
`startup_nonlinear_a` to `_d`, `fir_open`, `fir_open_post121`,
`coefficient_write`, `offset_small_step` and `lms_error_limits` check this on
the RTL, and they are part of the sign-off runs below.

The detector keeps its sum in two registered parts up to the step, and
synthesis gives ABC's `map` a fixed delay target, so that the shorter detector
path does not tighten the mapping of the whole block (`runs/route_16.rst`). Run
`route_16` built commit 3078339 from a fresh clone and an empty build folder
on 10 threads, and `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` at
0873500 gave SIGNOFF PASS (`runs/signoff_16.txt`). The first `--release` on that
build, at 8b459f7, failed on one planted fault whose patch no longer applied
to the RTL (`runs/release_1_3_first.txt`). With the patch taken again,
`--release` at 818ba09 then passed: SIGNOFF PASS, 31 passed, seven planted faults caught, record equal (`runs/release_1_3.txt`). `signoff/pending` is empty.

The figures below come from `route_16`, signed off at 0873500, with
release 1.2's (`route_14`) beside them where they changed.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | setup +2.6 ps at SS, hold +8.1 ps at FF, both modes (route_14: +6.0 and +8.0) | `route_16` sign-off, 0873500 |
| `clk` insertion delay | project aim 300 ps at SS | 300.1 ps at SS, 191.6 ps at FF, the aim missed by 0.1 ps (route_14: 292.1 and 186.8) | `route_16` sign-off |
| skew between registers | project aim: no worse than release 1.0.2 (73.1 ps) | 35.5 ps (route_14: 53.3) | `route_16` sign-off |
| hold cells | project aim 600 | 365, of them 335 delay cells (route_14: 362) | `route_16` (`scripts/report_groups.py`) |
| throughput | at least 4 samples per cycle | 4.0 | `route_16` sign-off bench `workload` |
| timing loop latency | at most 14 cycles | 9 | `route_16` sign-off bench `latency` |
| cells | about 50,000 (locked limit 100,000) | 71,600 after synthesis, 84,298 routed (route_14: 66,153 and 81,198) | `route_16` |
| cell area | project aim: no rise over release 1.0.2 (10,118 um2) | 10,371 um2, not met (route_14: 9,865) | `route_16` sign-off |
| SLVT share | at most 25% of cells | 17.6% (`check_slvt`, 14,864 cells; route_14: 12.4%) | `route_16` |
| utilization | 50% at the start | 51.4% at the start, 56.5% routed (cells and macros over the core; route_14: 48.8% at the start) | `route_16` |
| outline | 1.6:1, long side east-west, die at most 26,430 um2 | 205.632 x 128.520 um die (1.600:1, 26,428 um2), 201.312 x 124.200 um core (`check_floorplan`) | `route_16` |
| scan chains | at most 600 flops | 16 chains (15 on clk, 1 on hclk), all 5,748 flops, longest 377, 5,152 of the 5,732 links between flops within one leaf clock net; every chain shifts a pattern in the order of the scan description through the final netlist | `route_16` (`make own-checks`, `scripts/report_groups.py`) |
| strap share on M6 and M7 | at most 20% of tracks | 13.9% and 15.8% | `route_16` |
| static IR drop | 3% per rail, 2 mW per macro | 2.27% (15.9 mV) on VDD and 2.26% on VSS, each macro at its Liberty power plus 2 mW (route_14: 2.27%) | `route_16` sign-off |
| DRC | no error beyond a stock block's | 0 judged markers | `route_16` sign-off |
| no shape on M8 or M9 | none in the GDS | none (`check_gds_layers`) | `route_16` |
| coverage | 90% of lines and branches | 667 of 671 lines, 239 of 241 branches | `route_16` sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 and 19 of the default draw | `route_16` sign-off |
| power | no limit; project aim: no rise over release 1.0.2 (134.96 mW) | 136.43 mW at TT, bench `workload` (route_14: 135.31), not met | `route_16` sign-off |

Known weakness of the drop check: its solver joins a feed point only to a node
of its own mesh and leaves out the others without a message, so each feed is
given as three points along the strap (`runs/grid_1.rst`).

RTL freeze: the RTL was frozen at commit 4999072. The changes made since are
listed with their reasons in `doc/verification.rst` (Changes after the RTL
freeze): an unreachable phase clamp removed, the integrator hold and FIR
leakage of release 1.1, the level-weighted gain error of release 1.2, and the
reference level, the detector on the linear error, the FIR's erasure and
leaks and the rounded gain and offset steps of release 1.3, and the detector
kept in two parts up to the step.

Known weaknesses:

- Power is 136.43 mW against release 1.0.2's 134.96 (+1.47 mW), and cell
  area 10,371 um2 against 10,118, against the aims of no rise. Release 1.3's
  loops add logic (cells in the table above). Of release 1.2's 0.35 mW, the SLVT tree buffers and the buffers that
  give a leaf group its own driver cost more than the balancing stages and
  hold cells they replaced (`runs/route_10.rst`). Run `route_11` took the power back with
  smaller leaf drivers and no dummy loads (134.62 mW) but failed the slew
  limit on one scan input, and that tree is not in the flow.
- A chain of the tree order can start or end anywhere in the die, and its
  port net can be 200 um or more long. The chain ends are not matched to the
  nearest ports. The ECO stage now swaps the driver of a pin over its slew
  limit one flavour faster, which cleared the one pin of route_12 (338 ps
  against 320), but a port net as long as route_11's (349 ps) may need a
  repeater, which the ECO does not insert.
- The scan order adds 5.6 mm of scan wire (17.24 mm between flop centres
  against 11.63), because a leaf cluster is looser than a placement band
  (`runs/route_9.rst`).
- The widest gated groups (`u_fir.gclk_product`, 432 registers, and
  `u_fir_lms.gclk_q`, 312) set the latest arrivals, since one gate drives each
  of them. Cloning a gate per region was not tried (`runs/cts_1.rst`).
- The ECO stage repairs setup and slew by same-footprint Vt swaps only
  (`runs/eco_2.rst`). A miss on a path that is already SLVT throughout, after
  its registers are swapped too, stays a miss. A hold miss after routing goes
  to the older repair by buffers, whose detailed route left 2,066 spacing
  violations on clock nets in `route_4` (cause not traced) and which can stop
  on a pin that it did not touch (DRT-1231); that path has not run since,
  and none of route_10, route_12 and route_14 needed it.
- The flow repeats in what it hands off, not in every byte of its
  databases: from the global route on, two builds of one commit gave `.odb`
  files that differ in bytes while their content agrees (`runs/route_7.rst`).
  The GDS and SPEF carry a date. Repeatability was shown at 12 threads only
  (route_13 against route_12).
- CI's time against its 20 minute aim depends on the load beside it: 19.2
  minutes with the Makefile's 8 cores and nothing else running
  (`runs/ci_4.rst`), 21.7 with other work beside it (`runs/ci_3.rst`). A
  local run of `.ci/run` from a fresh clone at e425296 with `NUM_CORES=10`
  and an empty `HOME`, beside the release run of release 1.3, took about 27
  minutes and passed. The flow lane sets the time, and it places without
  timing.
- The drop check loads each macro with its Liberty power plus 2 mW (7.5 mW),
  where the specification names 2 mW, and its solver leaves out a feed point
  that lands between its mesh nodes without a message.
- The cell count after synthesis in the table above is well over the
  requirement's "about 50,000"; no allowed tap count reaches it, and the
  slicer and table engines compute every candidate before selecting (about
  6,000 cells), kept for timing (`doc/plan.rst`, Size).
- The loops' known limitations are described with their figures in
  `doc/plan.rst` (Limitations of the loops). The loop and the FIR settle on
  a reference pulse, the target moved later by 9/32 of its central
  difference, which keeps the loop in the middle of the slicer's error-free
  window with any FIR tap adapting. The equalized samples then differ from
  the target on transitions: in the `workload` case the mean square of
  `y - d` is 914 without the tables and 110 with them, against 309 and 64
  with no lag, which loses start-ups and lock at 0.9 LSB rms of noise, and
  584 and 92 with a lag of 6/32, which passed the same runs with the zero
  up to 3.9 steps of 1/32 sample from the window's middle, against 1.6 at
  9/32 (`python3 model/probe_loops.py reference`).
  During acquisition the offset loop still moves the wrong way at first in
  some start-ups. At 0 ppm the loop can pull in towards a lock point just
  below -96 and hold the phase there with `slow_clock` set while every
  decision is right (`python3 model/probe_loops.py parked`); firmware then
  restarts it with `PHASE = 0`. Pull-in is tested only at the default loop
  gains. Start-ups on the partial-response channel locked without touching
  -96 at AFE offsets of 3 and 4 LSB, but from 5 LSB about one in six stops at
  -96 with `slow_clock` set, some with wrong decisions, until firmware
  restarts it with `PHASE = 0` (`python3 model/probe_loops.py offset_range`).
  The target [1 3 2] does not lock.
- The `integrator_limit` case reaches its check only because its stream ends
  on the limit: once there, the integrator still falls below it in about one
  valid cycle of six, and `tl_kp = 4` was chosen for where the stream ends.
  A small change of the model can move it off the limit, and the generator
  then stops with an error.
- No bench case reaches the integrator's lower limit of -2^23, and none puts
  the phase accumulator at 16383 with a skip pending, so the integrator's hold
  at the upper limit is checked by the model's own test only
  (`doc/testplan.rst`, Open items).
- The kit's RVT SIMPLE library at FF is a later release than the other
  corners, and OpenSTA finds no matching SS arc for its XOR, XNOR and
  half-adder cells (STA-1111, 28 warnings), so hold at FF on those cells may
  be off (`runs/place_2.rst`). The floorplan check's 65% ceiling on placed
  utilization is the project's own figure, not the specification's.
- Mutant survivors that no port can show are argued in `doc/testplan.rst`
  (Mutant survivors). One of the default draw, bit 18 of `step_wide` in the
  step's lower limit, is no longer shown harmless: the detector of release
  1.3 could reach the step that shows it in principle, although no input
  tried on the model came within a tenth of it and no case does.
- Sign-off's comparison of the RTL with the netlist is not a full proof: 38
  of 20,660 compare points, bits of the FIR's `y_lin`, rest on 20,000 random
  cycles (`runs/signoff_16.txt`).
- Synthesis gives ABC's `map` a fixed delay target of 1,650 of its own units
  (`flow/config.mk`). It was chosen on the RTL of release 1.3 and must be set
  again when a change moves the worst path far from it: a path that cannot
  meet it is mapped for speed alone, and a target far above the worst path
  gives away the margin that the repair stages rely on.
- Detailed routing covers a marker against a supply rail with an obstruction
  and routes its nets again, for the M2 spacing at a row's end that stopped
  run `route_15`. Run `route_16` routed clean without it, so the step has not
  run on a real marker, and the cause of that spacing was not traced beyond
  the row's end.
- In route_15's build of the single-sum detector, setup repair after the tree
  hung a chain of 46 rebuffers on one scan link, which then failed by itself.
  Route_16 has no such chain, and the cause was not traced.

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
    make flow-checks     # the placement report's endpoint gate, shown to stop
                         # on a two-buffer netlist with one free output
    make ci              # the test command that CI runs: model checks, the
                         # four-state reset run, the endpoint gate, signoff's
                         # lock, design, bench, coverage and mutants, the flow
                         # through placement (placed without timing) with its
                         # floorplan check, and signoff's early run
    python3 model/probe_loops.py [--full] [--jobs N] [PROBE ...]
                         # the figures of the loops' known limitations
                         # (specification, Limitations of the loops)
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
