Run drc_1: V6 spacing of the power grid
=======================================

Run ``signoff_3`` (commit 3547e38) left 11,130 markers of V6.S.1-2-3 (V6 cuts
under 45 nm apart). We traced the first one, at (159.82, 62.10), in the routed
database of that run. It sits in the VSS stack from the M2 rail to the M7
strap at x = 159.82 um, whose V6 array is pdngen's default for a 0.416 um
strap: ``via6_7_416_54_1_6_66_66``, six 32 nm cuts at a 66 nm pitch, so 34 nm
apart. The marker's edge pair (159.807 and 159.841) is exactly one such gap.
Every M2 to M7 stack under the 0.416 um straps has this array (9,440 of them),
and they were the only V6 arrays of the grid without a cut pitch. The M6 to M7
vias (46 nm apart) and the macro stacks (48 nm) were clean.

The stacks now get ``add_pdn_connect -cut_pitch {0.08 0.08}``. A first try at
78 nm cleared V6 but made each stack's M5 landing an even multiple of the M5
width, and the deck then gave 3,812 M5.W.3 markers. At 80 nm the landings are
0.344 um wide, as in the macro grid.

Each try was judged before routing. The grid stage was run on the current
netlist, the standard cells were taken out of a copy of ``2_5_pdn.odb`` (macros,
pins and supply wiring kept), and that copy was streamed and given to
``signoff run signoff/alewife_rdc.toml --only drc -D odb=... -D gds=...
--out build/signoff/drc_grid``. The deck ran on 55 of the 273 windows.

===================== ========================== ========================== ==========================
V6 array of the stack  signoff_3 (default)        78 nm pitch                80 nm pitch
===================== ========================== ========================== ==========================
cuts, gap             6, 34 nm                   5, 46 nm                   5, 48 nm
V2 cuts               11                         5                          5
V6.S.1-2-3            11,130 (routed)            0 (grid only)              0 (grid only)
M5.W.3                0 (routed)                 3,812 (grid only)          0 (grid only)
judged markers        11,130                     3,812                      0
===================== ========================== ========================== ==========================

The grid-only stream carries 30,481 markers in four rules that stock blocks
break too, which the check does not judge. Fewer V2 to V4 cuts in each stack
raise the via resistance of the grid, so the drop must be read again on the
routed run. Markers that come from the router itself can only be seen on a
routed run.
