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

![placed layout](runs/place_4_layout.png)

The block is **not signed off**: it has been taken through placement, and the
clock tree, routing, GDS and the whole sign-off run are still to come. The table
gives the specification's targets against what has been measured so far. Each
figure names its run (records in `runs/`) and the commit it ran on.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | WNS -117 ps at placement (ideal clocks, no repair); target at this stage -50 ps | `place_4`, 4999072 |
| throughput | at least 4 samples per cycle | 4.0 | bench `workload`, 56e46d3 |
| timing loop latency | at most 14 cycles | 9 | bench `latency`, 56e46d3 |
| cells | about 50,000 (locked limit 100,000) | 62,244 after synthesis, 70,708 placed with taps and buffers | `place_4`, 4999072 |
| SLVT share | at most 25% of cells | 14.0% placed (`check_slvt`, taps and fill not counted) | `place_4`, 4999072 |
| starting utilization | 50% | 50.0% | `place_4`, 4999072 |
| outline | 1.6:1, long side east-west | 194.5 x 121.5 um core (1.60:1) | `place_4`, 4999072 |
| scan chains | at most 600 flops | 16 chains (15 on clk, 1 on hclk), all 5,515 flops, longest 361 | `place_4`, 4999072 |
| strap share on M6 and M7 | at most 20% of tracks | 12.9% and 11.1% | `place_4`, 4999072 |
| static IR drop | 3% per rail, 2 mW per macro | not run | |
| no shape on M8 or M9 | none in the GDS | not run (no GDS yet) | |

The bench figures come from `signoff run signoff/alewife_rdc.toml --only
lock,design,bench`. Mutants pass their bars with three survivors, and the
coverage check cannot build yet (see `signoff/pending`).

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
    make views           # the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
                         # SDC) in build/flow/views
    make ci              # the test command that CI runs: model checks, the
                         # four-state reset run, signoff's lock, design, bench
                         # and mutants, the flow through placement with its
                         # floorplan check, and signoff's early run

`build/` may be a link to a folder outside the checkout. Every result is rebuilt
from committed files.
