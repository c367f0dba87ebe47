Placed timing with scan chains
==============================

Run: ``make place`` on the second RTL (``FIR_TAPS`` = 6), through global
placement (timing-driven), chain stitching, port buffers and electrical repair,
detailed placement and the report. Timing is at SS (WC libraries) with 5% OCV,
30 ps uncertainty, scan flops, clock gates, ideal clocks and placement
parasitics. No timing repair ran. Global placement took 9.2 minutes on 8
threads and the whole flow from the netlist about 13.

.. code-block:: text

   cells 78522
   cell_area_um2 9104.7
   utilization_pct 55.6
   slvt_pct 6.1
   setup_wns_ss_ps -532.6
   setup_tns_ss_ps -328110.8
   hold_wns_ps 8.4

The target at this stage is a WNS no worse than -50 ps. It is missed by
480 ps, and 1,260 endpoints fail. The cell count includes 3,938 taps and
endcaps, 209 port buffers and the buffers of repair. The electrical report is
clean, ``check_setup`` finds no unconstrained endpoint, and the floorplan check
passes.

Long paths
----------

The worst path of each failing register group, start to end:

======= ===== ============================================ =========================================
slack   ends  endpoint group                               worst start
(ps)
======= ===== ============================================ =========================================
-532.6  24    ``u_timing_loop.integ``                      ``u_timing_loop.z``
-511.1  13    ``u_timing_loop.step``                       ``u_timing_loop.z``
-490.7  132   ``u_fir_lms.g_tap[*].acc``                   ``u_fir_lms.q``
-451.8  52    ``u_slicer.e_lin``                           ``u_regs.target_a``
-437.5  12    ``u_gain_loop.ge``                           ``u_slicer.d``
-436.4  48    ``u_fir.y_lin``                              ``u_fir.product``
-416.4  256   ``g_lane[*].g_lag[*].u_vtable.update10``     ``g_lane[*].u_out.d9``
-407.5  48    ``u_slicer.d``                               ``u_regs.target_a``
-405.0  14    ``u_gain_loop.off_acc``                      ``u_regs.off_mu``
-402.3  16    ``u_gain_loop.vga_acc``                      ``u_gain_loop.ge``
-384.3  14    ``u_timing_loop.z``                          ``g_lane[*].u_out.s_late``
-378.2  166   ``u_fir.product``                            ``u_fir_lms.g_tap[*].acc``
-366.6  16    ``u_slicer.s_sum``                           ``u_regs.target_a``
-314.2  40    ``g_lane[*].u_out.det_sample``               (output sum and saturation)
-285.4  67    ``g_lane[*].u_out.pair_high``, ``pair_low``  (forwarding and pair sum)
-279.7  162   ``u_fir_lms.q``                              (``e5`` times ``u``)
-230.1  120   ``g_lane[*].u_interp.product``               (coefficient lookup and products)
======= ===== ============================================ =========================================

The worst path (``z`` to ``integ``) runs through 38 cells and arrives at
1,469 ps, where a stage has about 845 ps of logic and wire. These paths are
arithmetic depth in one register stage (a 19 by 8 multiply with a 24-bit add
and saturation, a four-lane LMS sum with a 22-bit saturating add, the 8-tap
adder tree, the slicer's target products), not wire.

To see how much of this the tools can recover, one ``repair_timing -setup``
(50 passes, all three flavours) ran on this run's placed database outside the
flow. It took WNS from -532.6 to -352.5 ps and TNS from -328.1 to -244.8 ns,
with 3,698 flavour swaps, 528 upsizes and 766 buffers, and 1,254 endpoints
still failed. So repair recovers about 180 ps, and these stages need more
registers in the RTL.

Not run or not checked
----------------------

Timing repair in the flow, clock tree, global and detailed routing, hold at FF
with a built tree, static drop and sign-off.

The flow checks constraints in the functional mode only. Read with the shift
SDC, this database has 7,760 unconstrained endpoints. They are the flops behind
clock gates, whose test enable is held at 1 in shift, and OpenSTA passes no
clock edge through such a gate. Shift timing of those flops has not been seen.

The kit's RVT SIMPLE library at FF is a later release than the other corners
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``), and OpenSTA finds no matching arc
at SS for the XOR, XNOR and half-adder cells (STA-1111, 28 warnings). Hold at FF
on those cells may be off.
