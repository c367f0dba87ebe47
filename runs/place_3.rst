Placed timing after the loop stages were split
===============================================

Run: ``make ci-flow`` on the third RTL (``FIR_TAPS`` = 6), which splits the sums
in the loops and moves the timing detector. The content hashes saw the new RTL
and redid every stage from synthesis. The run took 15.7 minutes on 8 threads,
8.2 of them in global placement. Timing is read as in ``place_2.rst`` (SS, 5%
OCV, 30 ps uncertainty, ideal clocks, no timing repair).

.. code-block:: text

   cells 63445, flops 5452                 (synthesis)
   core 195.480 x 122.040 um, starting utilization 50.0%
   cells 76735
   utilization_pct 54.1
   slvt_pct 9.5
   setup_wns_ss_ps -220.7
   setup_tns_ss_ps -84407.5
   check_floorplan: PASS

========================== ============ ============
figure                     place_2      place_3
========================== ============ ============
cells after synthesis      60,561       63,445
WNS at SS                  -532.6 ps    -220.7 ps
TNS at SS                  -328.1 ns    -84.4 ns
failing endpoints          1,260        970
longest chain              341          357
========================== ============ ============

The target of -50 ps is still missed by 170 ps. The worst path of each failing
register group:

======= ===== ============================================== ==================================================
slack   ends  endpoint group                                 worst start
(ps)
======= ===== ============================================== ==================================================
-220.7  256   ``g_lane[*].g_lag[*].u_vtable.update10``       ``g_lane[*].u_out.d9``
-200.8  13    ``u_timing_loop.z_kp``                         ``u_timing_loop.z``
-197.7  10    ``u_timing_loop.z_ki``                         ``u_timing_loop.z``
-191.4  12    ``u_timing_loop.z``                            ``u_slicer.y_lin_out``
-170.0  63    ``g_lane[*].u_out.pair_low``, ``pair_high``    ``g_lane[*].g_lag[*].u_vtable.written12``
-161.3  48    ``u_fir.y_lin``                                ``u_fir.product``
-133.1  117   ``u_fir.product``                              ``u_fir_lms.g_tap[*].acc``
-117.6  7     ``u_gain_loop.oe_step``                        ``u_regs.off_mu``
-113.5  33    ``g_lane[*].u_out.det_sample``                 ``g_lane[*].u_out.pair_low``
-112.2  132   ``u_fir_lms.g_tap[*].acc``                     ``u_regs.fir_mu``
-103.8  9     ``u_fir_lms.q_sum``                            ``u_fir_lms.q``
-99.4   7     ``u_gain_loop.ge``                             ``u_slicer.d``
-84.1   43    ``u_slicer.e_lin``                             ``u_fir.y_lin``
-73.8   12    ``u_timing_loop.step``                         ``u_timing_loop.z_kp``
======= ===== ============================================== ==================================================

The table update (``d9`` to ``update10``: error sign, forwarding from the two
newer updates, step and saturation in one stage), the timing detector products
and the forwarding in front of the pair sums are the longest. The repair trial
on ``place_2`` recovered about 180 ps, which is roughly what is still missing
here, so a repair stage may reach the target. That has not been run.

Pictures
--------

``place_3_layout.png`` is the placed design without supply nets and
``place_3_rudy.png`` its RUDY congestion map, both written by
``flow/images.tcl`` in this run. The macros read high in RUDY because they block
M1 to M4, and the middle band is the busiest area of cells. Global placement
stopped its routability passes at a RUDY peak of 1.08.

Floorplan check on a bad input
------------------------------

``scripts/check_floorplan.py`` passes on this run's database. On a copy in which
``det_valid`` was moved to the west edge with ``place_pin``, it fails as it
should:

.. code-block:: text

   FAIL pins on their planned edge and layer (1 off: ['det_valid on M4 at 0.00 60.00, plan: east M4'])
   check_floorplan: FAIL, 1 checks failed

Not run
-------

Timing repair in the flow, clock tree, routing, hold with a built tree, static
drop, the shift-mode check and sign-off.
