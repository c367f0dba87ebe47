Timing ECO by Vt swaps on the routed database of route_4
========================================================

Run ``eco_2`` tries the second form of stage ``5_3_eco`` (``flow/eco.tcl``
of commit c7bbf20) on route_4's ``5_2_route.odb`` and its extracted SPEF,
on 8 threads. ``flow/eco.tcl`` and then ``flow/eco_timing.tcl`` for both modes
on ``5_3_eco`` were started by hand, in the order that ``flow/stages.py`` gives
them, in a scratch folder that held only those files.

Why the first form was replaced
-------------------------------

The first form repaired setup with ``repair_timing`` (sizing and Vt swaps),
legalized the changed cells and routed the changed nets again. On route_4 it
resized 2 cells and swapped pins on 7 for +1.8 ps in estimate, but its
detailed route ended with 2,066 violations (2,062 metal spacing, 1,289 on M1
and 777 on M2) on clock delay nets and other clock nets against the rails,
after it had rerouted 377,692 um of wire, so the run went on with the
routed database unchanged (``runs/route_4.rst``). The cause in the router was
not traced.

The ASAP7 R, L and SL flavours of a cell have the same outline and the same
pin shapes. Their LEF macros differ only in the name and in the implant
obstruction (``RVTN``/``RVTP`` against ``LVTN``/``LVTP`` and ``SLVTN``/
``SLVTP``). A swap between flavours therefore leaves every wire as it is and
needs no routing. The stage compares outline, pin shapes and the routing and
cut obstructions of the two masters before each swap and refuses a swap where
they differ.

What the stage does now
-----------------------

Each round takes the endpoints at SS below the target (5 ps, which costs no
routing to reach) and moves every combinational cell of each path one
flavour faster (R to L, L to SL). A path whose logic is all SLVT gets its
capture and launch registers swapped instead. The clock tree is never
changed: the walk along a path stops at the launching register's clock pin.
After the swaps, any swap on a path that now misses hold at FF is undone.
Hold repair by buffers keeps the first form (placement and routing of the
new cells).

Result
------

::

    eco: func setup -17.7 ps at SS, hold 5.6 ps at FF
    eco: shift setup 699.1 ps at SS, hold 5.6 ps at FF
    eco: round 1, 6 failing endpoints, 40 cells swapped, worst setup now 11.5 ps

The decision and swaps took 2.4 minutes. 29 swaps went from LVT to SLVT
(among them 5 registers: the timing loop's ``z[10]``, ``z[15]`` and the
slicer's ``s_sum[3]`` on the slicer-to-timing-loop paths, whose logic was
already SLVT) and 11 from RVT to LVT (the table read mux of ``u_regs``).
No swap was undone for hold. ``5_3_eco.odb`` was then extracted and timed
again in fresh sessions:

===== ============================ ============================
mode  5_2_route (setup SS, hold FF) 5_3_eco (setup SS, hold FF)
===== ============================ ============================
func  -17.7 ps, +5.6 ps             +11.5 ps, +5.6 ps
shift +699.1 ps, +5.6 ps            +699.1 ps, +5.6 ps
===== ============================ ============================

A first try reached only +1.8 ps with 15 swaps: ``find_timing_paths`` takes
its slack limit in the user unit (ps), and the script had passed seconds, so
only the failing endpoints were taken. The committed script passes ps.

Not run here
------------

- The undo for hold was not exercised: no swap broke hold.
- Sign-off was not run on this database; the next clean run of the commit
  carries the stage through fill, final and sign-off.
- The hold repair by buffers still has the rerouting that failed on route_4.
