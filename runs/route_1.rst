First routed design and whole sign-off run
==========================================

Run ``route_1`` took the placement of ``place_5`` (RTL 4999072, flow 974c56a,
synthesis with the ABC speed script) through the clock trees, repair, global
and detailed routing, fill, extraction and the GDS, on 8 threads. Run
``signoff_1`` is ``signoff run signoff/alewife_rdc.toml --out
build/signoff/full`` on that database, every check, in 25 minutes. The
routed design is not signed off. The verdict read FAIL because thirteen
checks that passed still had rows in the pending list from before routing.
Those rows are gone, and each remaining miss has a row with its figure.
``signoff_1.txt`` holds the verdict lines.

========================== ============ =========================================
stage                      time         result
========================== ============ =========================================
clock trees                7.2 min      clk mean arrival 455 ps at SS, 229 ps at FF
repair after the tree      10.6 min     WNS -78.3 to -33.0 ps, 228 hold buffers
global route and repair    22.6 min     no overflow, 490 mm, WNS -55.1 ps
detailed route             59.1 min     0 violations after 21,593 in the first pass
fill, final, GDS           4.7 min      setup -37.5 ps at SS, hold +7.2 ps at FF
========================== ============ =========================================

The macros' clock buffers lead the registers by 107 to 159 ps at SS and 50 to
78 ps at FF (40 ps required). The first tree had BUFx4 macro buffers with
161 ps of slew at the macro pins, so they are BUFx12 now.

In the first attempt the repair after the tree started at -367 ps. The flow
had freed test_mode with scan_en, and rst_n then reached every register
through the reset bypass, a path that no mode has. The flow now holds
test_mode low, which started the repair at -78 ps.

Sign-off figures
----------------

.. code-block:: text

   placed_cells 80918, cell_area_um2 9747.6, utilisation_pct 57.6
   wire_length_um 386827, vias 737447, router_violations 0
   setup_slack_func_SS_ns -0.037493, hold_slack_func_SS_ns -0.006011
   setup_slack_func_FF_ns 0.209551, setup_slack_shift_SS_ns 0.705176
   clock_latency_ns 0.413, clock_skew_ns 0.052, port_skew_ns 0.027, clock_slew_ps 54.3
   power_mw 134.9 (macro_power_mw 120.2), ir_drop_pct 28.8
   drc_violations 101

Passed: lock, design, bench, coverage (98.8% lines, 98.3% branches), mutants
(93% and 95%), gatesim, size, equiv, crossings, placement, macros, grid,
routing, antenna (the kit has no rules), power, lvs (metal traced, no device
extraction in the kit), corners, parasitics, clocks, sdc, constrained,
exceptions, goals. The project's own checks passed on the same database:
four-state reset, scan shift through all 16 chains (31 s), SLVT 17.9%,
straps 12.9% of M6 and 11.1% of M7 tracks, no shape above M7, chains.

Misses
------

- ir: 28.8% on VDD and 25.7% on VSS, at the table macros, against 3%. The
  power check gives each macro 7.5 mW (5.5 mW from the macro's Liberty and the
  specification's 2 mW added), 120 of the 135 mW. The cells alone drop to
  0.61 V next to the macros. The macros' M4 supply pins meet the M7 straps at
  too few stacks. The grid over the macros must be rebuilt, so this waits for
  the next floorplan run.
- drc: 101 V6.M6.EN.1 markers, each where an M6 strap ends under an M7 strap
  (at macro edges and the core edge). The via at a strap end lacks its end
  enclosure. Also a power grid change.
- slack: setup -37.5 ps at SS on 82 endpoints, mostly the FIR LMS
  accumulators. Every adder came out of synthesis as a ripple chain of MAJ
  cells, and 5% OCV on a 450 ps tree costs about 45 ps where launch and
  capture part at the root. Hold -6 ps at SS on one scan_in to scan-input path.
- electrical: 160 clock-gate SE pins on test_mode with up to 2.85 ns of slew.
  buffer_ports and repair_design skip a net under case analysis.
- rtl: 3 outputs (det_bit[1..3]), 3114 registers and 15 macro write enables
  reported different from the RTL. equiv (final against synthesized netlist)
  and gatesim pass on both netlists, so the difference lies between the RTL as
  the check reads it and the synthesized netlist. Not yet explained.
- structure: hburst, hprot and htrans[0] are unread, as the interface
  specification says. They are now listed under [[allow]].
- record: no runs/signoff.csv yet.

What followed
-------------

Synthesis now uses the delay-mapping ABC script, the flow frees test_mode
for port buffering and repair_design, and a scripted repair stage on the
routed database fixes the rest before fill. Those runs are recorded
separately.
