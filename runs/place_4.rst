Placed timing of the restructured RTL
=====================================

Run: ``bash .ci/run`` in a fresh clone of commit ``4999072`` (``make ci``,
``NUM_CORES`` = 6), which runs the flow of commit ``50e2e7c`` through detailed
placement. No timing repair runs at placement in that flow. Timing is at SS
with 5% OCV, 30 ps uncertainty, scan flops, clock gates, ideal clocks and
placement parasitics.

.. code-block:: text

   cells 62244, flops 5515
   core 194.508 x 121.500 um, die 198.828 x 125.820 um
   starting utilization 50.0%

   cells 70708
   cell_area_um2 8664.3
   utilization_pct 52.5
   slvt_pct 13.3
   setup_wns_ss_ps -116.8
   setup_tns_ss_ps -13304.7
   hold_wns_ps 2.0

The RTL gives each loop's products a stage of their own, moves the timing
detector to edge 6, precomputes the slicer's candidates from registered
targets, and computes the table update's candidates beside the match compares.
Against ``place_3`` the worst slack rose from -221 ps to -117 ps, the total
negative slack fell from -84.4 ns to -13.3 ns, and 463 endpoints still fail.
The target for this stage, -50 ps, is still missed.

======================================== ===== ============
endpoint group                            ends  worst (ps)
======================================== ===== ============
``u_timing_loop.z``                       9     -116.8
``u_fir.y_lin``                           47    -99.7
``g_lane[3].g_lag[*].u_vtable.update10``  64    -88.3
``g_lane[*].u_out.pair_low/high``         40    -66.2
``u_fir.product``                         58    -52.9
``u_timing_loop.z_ki``                    4     -40.0
======================================== ===== ============

Lane 3's tables are the worst of the update stage. Their paths were not read
in detail yet, so the reason (wire to the north row or logic) is open. The FIR adder tree and the timing detector's products
are arithmetic depth. The next flow adds timing repair at placement; the
record of that run follows it. The early sign-off run of this clone failed
``sdc`` on port budgets that the configuration of that commit did not give yet
(hresetn, the scan ports, the functional ports in shift); commit ``ad03256``
adds them, and the early run then passes on a placed database.

The project's own checks on this run's databases:

.. code-block:: text

   check_straps: PASS strap share of tracks M6 12.9%, M7 11.1% (limit 20%); the technology ends at M7
   check_chains: PASS 16 chains (clk 15, hclk 1), 5515 of 5515 flops chained, longest 361 (limit 600), 0 problems
   check_slvt: PASS 9373 of 66741 standard cells are SLVT (14.0%, limit 25%); LVT 7086, RVT 50282; 16 macros and 3967 fill, decap and tap cells not counted

LVT is the planned primary flavour, but synthesis maps three quarters of the
cells to RVT. That costs speed at SS and is the next thing to change in the
synthesis set-up.
