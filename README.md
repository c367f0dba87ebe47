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

![placed layout](runs/place_3_layout.png)

The block is **not signed off**. The table below gives the specification's
targets against what has been measured so far, with the run behind each figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | WNS -533 ps at placement, no repair | `place_2` (runs/) |
| throughput | 4 samples per cycle | 4.0 | bench `workload` |
| timing loop latency | at most 14 cycles | 9 | bench `latency` |
| cells | about 50,000 (locked limit 100,000) | 60,561 after synthesis, 78,522 placed with taps and buffers | `synth_2`, `place_2` |
| SLVT share | at most 25% of cells | 6.1% | `place_2` |
| starting utilization | 50% | 50.0% | `synth_2` |
| outline | 1.6:1, long side east-west | 192.3 x 120.2 um core | `synth_2` |
| strap share on M6 and M7 | at most 20% of tracks | not measured on the block yet | |
| static IR drop | 3% per rail | not run | |
| no shape on M8 or M9 | none | not run (no GDS yet) | |
| scan chains | at most 600 flops | stitched, not yet measured by the chain check | `place_2` |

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
    make ci              # the test command that CI runs

`build/` may be a link to a folder outside the checkout. Every result is rebuilt
from committed files.
