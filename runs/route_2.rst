Routed design with delay-mapped synthesis, second whole sign-off run
====================================================================

Run ``route_2`` took the placement of ``place_6`` (synthesis with ABC's
delay-mapping script; the flow of commit 797b2d0 without de5cd30 and
without the repair stage of afecc4c) through the clock trees,
routing, fill and the GDS on 6 threads, and run ``signoff_2`` is the whole
``signoff run signoff/alewife_rdc.toml --record`` on it, with the sign-off
configuration and pending list of commit 5380d3a. The flow then still left
test_mode to the bare port, since the fix of de5cd30 came later.

The run was made in a second work tree outside the project folder, so
``lock`` read N/A there (no lock beside it). ``lock`` passes in the project
folder, as in ``signoff_1`` and in CI. ``runs/signoff.csv`` is written by
this run's ``--record``.

========================== ============ =========================================
stage                      time         result
========================== ============ =========================================
clock trees                10.2 min     clk mean arrival 442 ps at SS, 221 ps at FF
repair after the tree      12.8 min     WNS -76.1 to -0.3 ps, 4,212 hold buffers
global route and repair    27.6 min     no overflow, WNS -36.2 to -22.1 ps
detailed route             74.4 min     0 violations after 19,211 in the first pass
fill, final, GDS           5.1 min      setup +1.6 ps at SS, hold +6.2 ps at FF
========================== ============ =========================================

The table macros lead the registers by 47 to 61 ps at FF. The repair after
the tree put in 4,212 hold buffers, against 228 in ``route_1``, and left no
hold miss in the flow's view.

======================== ============== ==============
figure                   signoff_1      signoff_2
======================== ============== ==============
synthesized cells        62,239         68,445
placed cells             80,918         84,671
utilisation              57.6%          56.5%
SLVT share               17.9%          6.8%
setup slack, SS          -37.5 ps       +1.6 ps
setup slack, TT / FF     +162 / +210 ps +170 / +211 ps
hold slack, SS           -6.0 ps        -2.5 ps
clock latency, skew      413, 52 ps     392, 54 ps
clock slew at TT         54.3 ps        55.3 ps
wire length              386.8 mm       370.1 mm
power (macros)           134.9 (120.2)  134.6 (120.2) mW
IR drop                  28.8%          27.1%
DRC markers              101            118
checks passed            10 (+13 with   22
                         stale rows)
======================== ============== ==============

Verdict lines of ``signoff_2`` (notes left out):

.. code-block:: text

   PASS  size, design, placement, structure, bench, equiv, grid, crossings,
         coverage, macros, parasitics, corners, mutants, lvs, gatesim,
         exceptions, clocks, constrained, sdc, routing, goals
   OPEN  electrical   slew on 151 clock-gate SE pins on test_mode, up to 3.415 ns
   OPEN  slack        hold -0.002536 ns, scan_in[1] to
                      g_lane[1].g_lag[1].u_vtable.entry9[4]/SI, func and shift at SS
   OPEN  drc          118 V6.M6.EN.1
   OPEN  rtl          det_bit[1..3]; 3114 of 5701 registers; 15 macro wen_in
   OPEN  ir           VDD 25.874%, VSS 27.145% at g_lane[2].g_lag[2]'s macro
   FAIL  record       only because its pending row was still listed; the row is gone

The own checks passed on the same database: four-state reset, scan shift
through all 16 chains (36 s), SLVT 6.8%, straps 12.8% of M6 and 10.8% of M7
tracks, no shape above M7, chains.

Open
----

- ir and drc need the power grid over the macros and the M6 strap ends
  redrawn, which means a new floorplan run.
- The hold miss is one scan input port. The electrical miss should go with
  de5cd30; neither is yet confirmed by a routed run.
- The RTL comparison gives the same counts with both ABC scripts, which points
  at how the RTL is read rather than at the mapping. Not yet explained.
