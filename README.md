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

![routed layout](runs/route_2_layout.png)

The block is **not signed off**. It has been routed and streamed to GDS, and
two whole sign-off runs have been made on it. In the second (`signoff_2`), 22
checks pass, among them bench, coverage, mutants, gate simulation,
equivalence, crossings, routing, LVS, clocks and setup at every corner.
IR drop, DRC, one hold path, slew on test_mode and the comparison with the
RTL are open, each with its figure in `signoff/pending`. The table gives the
specification's targets against what has been measured. Each figure names its
run (records in `runs/`) and the commit it ran on.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | setup +1.6 ps at SS (met at every corner); hold **-2.5 ps** on one scan input path at SS | `signoff_2`, flow 797b2d0 without de5cd30 |
| placement timing | WNS >= -50 ps at SS | -3.8 ps | `place_6` and CI, 797b2d0 |
| throughput | at least 4 samples per cycle | 4.0 | `signoff_2` bench `workload` |
| timing loop latency | at most 14 cycles | 9 | `signoff_2` bench `latency` |
| cells | about 50,000 (locked limit 100,000) | 68,445 after synthesis, 84,671 placed with buffers and hold cells | `signoff_2` |
| SLVT share | at most 25% of cells | 6.8% (`check_slvt`) | `route_2` |
| starting utilization | 50% | 50.0%; 56.5% routed | `route_2` |
| outline | 1.6:1, long side east-west | 198.2 x 123.9 um core (1.60:1) | `route_2` |
| scan chains | at most 600 flops | 16 chains (15 on clk, 1 on hclk), all 5,515 flops, longest 361; every chain shifts a pattern through the final netlist | `route_2` |
| strap share on M6 and M7 | at most 20% of tracks | 12.8% and 10.8% | `route_2` |
| static IR drop | 3% per rail, 2 mW per macro | **27.1%** (VSS), 25.9% (VDD), at the table macros | `signoff_2` |
| DRC | no error beyond a stock block's | **118** V6.M6.EN.1 at M6 strap ends | `signoff_2` |
| no shape on M8 or M9 | none in the GDS | none (`check_gds_layers`) | `route_2` |
| coverage | 90% of lines and branches | 98.8% and 98.3% | `signoff_2` |
| power | no limit | 134.6 mW, of which 120.2 mW in the 16 macros | `signoff_2` |

`runs/signoff.csv` holds the figures of `signoff_2`, written by `signoff run
--record`. The first routed run (`route_1`, `signoff_1`) is kept in `runs/`
for comparison.

RTL freeze: the RTL is frozen at commit 4999072, on which every run above was
made. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it.

`signoff` can't judge three things, so the project's own scripts in `scripts/`
check them: the four-state reset run, the scan shift through every chain, and
the SLVT, strap, GDS-layer and chain targets (`make own-checks`).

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
    make route           # clock trees, routing and the repair on the routed database
    make final           # fill, final database, DEF, netlist, SPEF and GDS
    make signoff         # everything from a clean checkout, the whole sign-off
                         # run and the project's own checks
    make views           # the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
                         # SDC) in build/flow/views
    make ci              # the test command that CI runs: model checks, the
                         # four-state reset run, signoff's lock, design, bench
                         # and mutants, the flow through placement with its
                         # floorplan check, and signoff's early run

`build/` may be a link to a folder outside the checkout. Every result is rebuilt
from committed files.
