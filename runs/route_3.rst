Routed design with the new power grid, from a clean checkout
============================================================

Run ``route_3`` is ``make signoff`` in a fresh clone of commit 3547e38 on
12 threads: synthesis with read_slang's ``--no-implicit-memories``, the grid
of ``runs/grid_1.rst`` (0.416 um straps, copies over the macros joined by M6
bars, feeds on every full-length strap), hold repair with 25 ps less input
delay on the inputs, test_mode buffered, and macro clock taps trimmed with
delay stages. The make ran the flow to GDS, the project's own checks and the
whole sign-off run ``signoff_3`` in one go. Its lines are in
``runs/signoff_3.txt``.

========================== ============ =========================================
stage                      time         result
========================== ============ =========================================
global placement           20.6 min
placement report                        WNS -10.4 ps at SS, hold +8.2 ps
clock trees                6.8 min      macros lead by 54 to 64 ps at FF
repair after the tree      13.4 min     4,315 hold buffers
global route and repair    25.0 min     no overflow
detailed route             43.8 min     0 violations
final                                   setup +4.2 ps at SS, hold +8.1 ps at FF
========================== ============ =========================================

``signoff_3``: 23 checks pass. rtl, ir, slack and electrical pass now, and
failed only because ``signoff/pending`` still listed them. ir is 2.26%
(15.8 mV) against 3%, setup +4.2 ps at SS and hold +8.1 ps at FF in both
modes. drc is open with 11,130 V6.S.1-2-3 markers (V6 cuts under 45 nm
apart) in the logic area, a class of the new grid. record failed because
``runs/signoff.csv`` still holds ``signoff_2``.

Own checks, all PASS: SLVT 7.5% of cells, straps M6 14.1% and M7 15.8%,
nothing above M7 in the GDS, 16 chains of at most 361 flops, every chain
shifts through the final netlist, no unknown control output after reset.

What followed: the pending list drops rtl, ir, slack and electrical, and
``flow/pdn.tcl`` gives the M2 to M7 stacks a 78 nm cut pitch. That change
is not yet routed, and the marker cause is inferred from the layer and
place, not traced. The hold repair still put in over 4,000 buffers, nearly
all on scan-shift paths (SI pins) in func mode with scan_en free.
