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

ECO result
----------

After the retry the router started again from 4,220 violations and ended its
64 iterations with 2,066 (21 minutes at 12 threads). The stage then stopped on
its own check, so no ``5_3_eco.odb`` was written. The markers are 2,062 metal
spacing, 3 end-of-line keep-out and one short, 1,289 on M1 and 777 on M2.
Nearly all lie on the nets of the BUFx2 clock delay stages and other clock
nets, against the rails. The 25 nets that the repair touched do not explain
377,692 um of rerouted wire, so the incremental global route in the ECO session
must have released the clock nets as well. The cause was not traced in this
run. The ECO's repair path therefore still has no clean route, and the stage
stays as it is, failing loudly.

To see the routed database through the rest of the flow and sign-off, the run
went on from the ECO stage with ``ECO_SETUP_MARGIN=-18``, so that the stage
passed ``5_2_route`` on unchanged, and without ``--record``.

Sign-off
--------

``signoff run signoff/alewife_rdc.toml`` ran on the final database of this
build (the views stage was stopped to save time, and ``rebuilt`` therefore
compares the committed views of ``route_3``). The project's own checks ran
beside it (``make own-checks``), and all passed: four-state reset (3,440
cycles), scan shift (16 chains in the described order), SLVT 8.1%, straps
14.1% on M6 and 15.8% on M7, nothing above M7, 16 chains holding all 5,515
flops, longest 361.

DRC passes on the routed layout, so the V6 class of ``signoff_3`` is gone with
no new class (``drc_violations`` 0). Setup misses by 17.7 ps at SS on three
endpoints, as the flow's extraction said. The verdict was SIGNOFF FAIL with 27
checks passed and three failed: slack, ``rebuilt`` (the committed views are
those of ``route_3``) and ``record`` (``runs/signoff.csv`` still holds
``signoff_2``, and this run was not recorded because it misses setup). IR drop
is 2.26% (15.8 mV), as in ``signoff_3``. The verdict lines are in
``runs/signoff_4.txt``.

=============== ========= ============================================================ =============================================
check           result    worst path                                                   where the time goes
=============== ========= ============================================================ =============================================
setup func SS   -17.7 ps  ``u_regs.access_addr[10]`` to ``u_regs.ack_rdata[6]``        launch clock 423 ps, data 947 ps through the
                                                                                       16-to-1 table read mux, capture clock 378 ps
hold func FF    +5.6 ps   ``g_lane[2].u_out.det_sample[3]`` to ``decision8``           launch 212 ps, data 54 ps, capture 253 ps
setup shift SS  +699 ps   ``u_regs.ack_rdata[4]`` to ``u_ahb_slave.hrdata[4]``         the crossing's bound, not a clock period
hold shift FF   +5.6 ps   as in func                                                   as in func
=============== ========= ============================================================ =============================================

=========================== ================= =================
check                       signoff_3         route_4
=========================== ================= =================
drc (judged markers)        11,130 V6.S       0
setup at SS                 +4.2 ps           -17.7 ps
hold at FF                  +8.1 ps           +5.6 ps
SLVT share                  7.5%              8.1%
hold buffers                4,323             3,230
=========================== ================= =================
