Timing repair at placement
==========================

Run: ``make place`` on the RTL of ``place_4`` (last RTL commit 4999072, ``git
diff --stat rtl`` empty at the start, ``FIR_TAPS`` = 6). Synthesis now maps to
LVT and RVT only, and SLVT enters in the new setup repair of
``flow/resize.tcl``. Timing is read as
in ``place_3.rst`` (SS, 5% OCV, 30 ps uncertainty, ideal clocks, placement
parasitics). From synthesis to the placement report the run took 20 minutes on
8 threads: synthesis 3.2, global placement 11.8, repair 1.7.

.. code-block:: text

   cells 62255, flops 5515                 (synthesis)
   core 194.508 x 121.500 um, starting utilization 50.0%
   resize: 32545 cells from R to L
   resize: 14134 cells from L to SL
   worst slack max -10.16
       final |  0 |  4 |  7 |  0 |  0 | +0.0% |  0.794 | ...
   cells 78516
   utilization_pct 55.0
   slvt_pct 18.0
   setup_wns_ss_ps -1.6
   setup_tns_ss_ps -2.1
   hold_wns_ps -2.2
   check_floorplan: PASS

Two things kept ``repair_timing`` alone from the target. First, ABC leaves
about half of the logic in RVT (three quarters in ``place_4``), and the repair
swapped only part of it. On the
worst paths most cells were still RVT after a full repair. The stage now swaps
every RVT cell with negative slack to LVT, and then the LVT cells that still
fail to SLVT, worst first, up to 18% of the cells. The repair then has only
10 ps left to recover.

Second, ``buffer_ports`` and ``repair_design`` leave their new nets without a
parasitic estimate, and the timer then sees them as bare pins. In one trial the
repair reported -28 ps in its own session, and the same database read back
gave -126.5 ps. The stage now estimates again before it reads any slack, and
the figures of the repair and of the report agree.

======================================== ============ ============ ============
figure                                   place_4      trial        place_5
======================================== ============ ============ ============
SLVT in synthesis                        yes          no           no
RVT on failing paths to LVT              no           yes          yes
LVT on failing paths to SLVT             no           no           yes
WNS at SS before repair                  -116.8 ps    -204.0 ps    -10.2 ps
WNS at SS after repair and legalization  not run      -90.8 ps     -1.6 ps
TNS at SS                                -13.3 ns     -25.8 ns     -2.1 ps
SLVT share                               13.3%        1.9%         18.0%
cells                                    70,708       78,700       78,516
======================================== ============ ============ ============

The trial ran the stage of this run on the same placed database without the
SLVT swap. Its WNS before repair is read after the RVT swap.

``place_5_layout.png`` is the placed design without supply nets and
``place_5_rudy.png`` its RUDY map, both from ``flow/images.tcl`` in this run.

Not checked
-----------

The SLVT share leaves 7 points of the 25% limit for the repairs after the
clock tree. Leakage is not yet measured. Clocks are ideal here, so hold at FF
(-2.2 ps) is not meaningful until the tree is built.
