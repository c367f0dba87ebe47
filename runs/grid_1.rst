Power grid and feed points against the table current
=====================================================

Run ``signoff_2`` dropped 25.9% on VDD and 27.1% on VSS, at the table macros,
against a limit of 3%. The drop check takes each macro at its Liberty power
(5.5 mW at 1 GHz) plus 2 mW, so 10.7 mA a macro, and its solver reported that
whole current in single M7 segments beside the macros.

Run ``grid_1`` is a set of drop analyses on the routed database of
``route_2``. Each one used the drop script that ``signoff_2`` wrote, with its
instance powers unchanged, and only the feed points or the supply wiring
changed. For a new grid, ``flow/pdn.tcl`` ran on the ``route_2`` floorplan and
its VDD and VSS wiring was copied into the routed database. These analyses are
estimates for the choice of grid. The routed runs that follow are judged by
the whole sign-off run.

Causes
------

- The feed points sat on every second strap of each rail, and the straps over
  the macros were not among them. Each macro's current came along the M7 strap
  from the M6 straps outside the macro. Feeding every strap alone took the drop
  from 25.9% to 3.73% on VDD.
- The solver joins a feed point only to a node of its own mesh, and over a
  macro its M7 nodes stand 0.64 um apart. A point between nodes is left out
  without a message: feed rows 19.2 um apart, not moved to a node, gave 31.7%
  on VDD. Each feed is therefore a 0.73 um stretch of strap, given as three
  points 0.22 um apart, so that it always meets a node.
- With every strap fed, the rest was the 0.288 um strap over the macro
  (about 11 mV), the stacks down to the M4 pins and the M4 pins themselves,
  which the solver loads at the macro's centre, 2.1 um from the strap.

Analyses
--------

============================================== ================== ====== ====== ======
grid                                           feeds              VDD    VSS    M7
============================================== ================== ====== ====== ======
0.288 um straps, one pair a macro (route_2)    every 2nd strap    25.9%  27.1%  10.8%
same                                           every strap        3.73%         10.8%
same                                           every strap, rows  3.59%  3.49%  10.8%
                                               across the macros
0.544 um straps, one pair a macro              same               3.06%  2.78%  17.0%
same                                           three points       2.98%         17.0%
0.544 um straps, each drawn twice over a macro three points       1.59%  1.52%  19.8%
0.416 um straps, each drawn twice over a macro three points       1.70%  1.76%  16.2%
same, copies 1.024 um off and joined by M6    three points       1.71%  1.76%  16.0%
same                                           three points, full 2.25%  2.29%  16.0%
                                               straps only
============================================== ================== ====== ====== ======

The rows of the first two lines were 20 um apart from the core's edge. The
others cross each macro row 9.6 um either side of its centre, 19.2 um apart.
Rows 16 and 13.7 um apart, with one strap pair, gave 2.83% and 2.74%, so the
feed pitch was not the main term. M7 is the strap share of ``check_straps.py``.

A review of the doubled grid found three faults, all taken up in the last two
lines. The short second straps were fed in columns of their own, off the
regular array, and they joined the grid only through the macro's M4 pins. They
are now joined to the first strap by an M6 bar at each stack and take no feed.
The 0.336 um M5 landings of the 0.416 um stacks were an even multiple of the
24 nm M5 width (M5.W.3), so the macro stacks now have an 80 nm cut pitch and
0.344 um landings. At 0.544 um the M5 landings were 0.488 um, over the 0.48 um
maximum (M5.W.2), so that width is not usable. The copies were also 26 nm off
the M7 tracks and now move by 16 pitches.

The last line is the grid of ``flow/pdn.tcl`` with feeds from
``scripts/power_sources.py``, commit of this record. The routed runs that
follow judge it with the final placement and activity.

M6 strap ends
-------------

pdngen ends each M6 strap flush with the last M7 strap that it meets. The V6
cuts there lack their 11 nm end enclosure, which gave the 118 V6.M6.EN.1
markers of ``signoff_2``. ``flow/pdn.tcl`` now carries each such end 64 nm past
the M7 strap (780 ends on this floorplan).

Not done
--------

The scripts of these analyses were scratch work and are not in the
repository. No drop was computed for a grid with M5 straps over the macros,
which the plan keeps free.
