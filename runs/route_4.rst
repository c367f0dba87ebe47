Run route_4: frozen outline, V6 fix, hold margins and the first ECO
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at 12 threads from a clean clone of
commit fce8162 through detailed routing. The ECO stage then stopped with
RSZ-0074 (rebuffering found no whole global route for a net of the routed
database), so the run was resumed from that stage in the same build at commit
02c0b71 (branch ``route-4``), which differs from fce8162 only in
``flow/eco.tcl``: the ECO's setup repair sizes and swaps Vt, and no longer
buffers. Everything else in this record comes from the one build.

Flow
----

The netlist has 70,618 cells after synthesis (the phase clamp is gone, 298
fewer than ``route_3``), and the frozen outline of 204.336 x 129.330 um starts
at 50.0% utilization. Placement ends at -1.2 ps at SS (``route_3``: -10.4 ps).
The repair after the tree inserted 2,967 hold buffers (``route_3``: 4,315),
and the one at global route 263 more.

The global route estimate ended at -58.7 ps, against -26.0 ps in ``route_3``.
The worst paths run from the slicer's ``s_sum`` registers to the timing loop's
``z`` registers. The slicer's gated group was given three BUFx2 delay stages by
the balancing step after the tree, so its registers launch about 68 ps after
those of the timing loop capture, on a path that crosses the block. The
extracted timing of the routed database read -17.7 ps at SS (three endpoints,
TNS -24 ps) and +5.6 ps hold at FF, in both modes.

The ECO stage found the three endpoints, resized two cells and swapped pins on
seven (estimate +1.8 ps), and routed 25 nets again. The router stopped once with
DRT-1231 on the scan enable pin of a flop that the repair did not touch, and
the stage routed that net again as planned.

======================================= ============== ==============
figure                                  route_3        route_4
======================================= ============== ==============
synthesized cells                       70,900         70,618
starting utilization                    50.0%          50.0%
placement WNS at SS                     -10.4 ps       -1.2 ps
hold buffers after the tree             4,315          2,967
hold buffers at global route            8              263
global route WNS at SS (estimate)       -26.0 ps       -58.7 ps
routed, extracted, setup at SS          +4.2 ps        -17.7 ps
routed, extracted, hold at FF           +8.1 ps        +5.6 ps
detailed route                          43.8 min       51.0 min
======================================= ============== ==============

Not finished
------------

After that retry the router started again from 4,220 violations, and its
iterations were still running when this record was written. Fill, the final
database, the views, the own checks and the sign-off run of ``route_4`` had
not run, so this run has no sign-off figures yet.
