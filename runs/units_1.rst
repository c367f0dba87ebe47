units_1 and units_2: size by unit
=================================

The plan still gave the block as about 50,000 cells, with 6 taps as the count
that comes nearest. Run route_3 has 70,900 cells after synthesis and 86,761
after placement, so we split both netlists by unit and made one trial
synthesis at 8 taps to get the cost of a tap.

What was run
------------

``scripts/unit_breakdown.py --run route_3`` read the flat netlist
(``1_synth.v``) and the routed database (``6_final.odb``) of route_3, and made
its own synthesis of the same RTL with ``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0`` on top of ``flow/config.mk`` (units_1).
``--taps 8`` made the flow's flat synthesis of a copy of the RTL with
``FIR_TAPS = 8`` (units_2). Both reports are in runs/.

The flat netlist names only its flops and clock gates after their instances
(5,660 of 70,900 cells). ``scripts/unit_cells.py`` gives every other cell the
unit of the nearest named cell in its fan-out, or in its fan-in when the
fan-out has none. The hierarchical netlist is counted by instance path and its
count is checked against Yosys' own total (97,744 with the macros).

Results
-------

From units_1::

    unit                hier     area  flops  ICG  XOR/MAJ    flat  share     area  flops  routed  macros
    table engines      21836   2611.5   2544   96     1478   16441  23.2%   2010.2   2331   20538      16
    FIR                22653   2588.8    626    3     4971   15499  21.9%   1847.5    626   17911       0
    FIR LMS            16880   1861.9    608    9     1517   13747  19.4%   1456.7    606   16327       0
    total              97728  11151.6   5756  145    12651   70883 100.0%   8350.5   5515   84892      16

From units_2::

    unit               built   trial  change   a tap     area  flops
    FIR                15499   21101   +5602   +2801   2523.1    802
    FIR LMS            13747   12602   -1145    -572   1503.7    800
    total              70883   75359   +4476   +2238   9067.3   5889

================================ ================= ===================
figure in the plan               before            after
================================ ================= ===================
cells after synthesis            about 50,000      70,900 (route_3)
cells a tap                      about 3,500       about 2,240 (units_2)
block without its FIR            not given         about 57,500
================================ ================= ===================

Notes
-----

The hierarchical netlist is 38% larger than the flat one, because every module
is optimized and mapped on its own and nothing is shared or trimmed across its
ports, so the plan uses the flat figures. Its
flop count per table engine (159) matches the count expected from the plan's
widths exactly, and the flat netlist has 213 fewer because synthesis merges
the ownership, write, entry and bin registers that several tables compute
alike.

The split between FIR and FIR LMS moves between the two syntheses (the LMS
shrinks at 8 taps), since both read the same window registers. Only their sum
and the total are meaningful as the cost of a tap, and that cost rests on one
trial synthesis, which was not placed.

The expected flop counts in the plan were derived by hand from its word widths.
The 6,000 cells that the candidate results of the slicer and the table engines
cost is an estimate, not a synthesis.

The picture ``route_3_units.png`` comes from ``flow/unit_picture.tcl`` with the
cell list that ``scripts/unit_cells.py`` writes from the same database. The
1,868 clock tree cells and the physical cells are not coloured.
