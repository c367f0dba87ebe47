First synthesis and placement
=============================

Synthesis
---------

Run: ``make synth`` (ORFS, WC corner, ``ADDER_MAP_FILE`` empty,
``SYNTH_ARGS = -noabc``, LVT first, ``DFFHQx4`` barred). The first RTL gave
68,593 cells and 5,549 flops at ``FIR_TAPS`` = 8. The second RTL, which the
later runs use, gave 60,561 cells:

.. code-block:: text

   cells 60561, flops 5205
   cell area 7427.6 um2, scan growth 379.4 um2, macro area 3745.3 um2

The first attempt stopped on its own SDC, because OpenSTA's ``get_ports
-regexp`` matched none of the scan ports and the flow treats a constraint that
matches nothing as fatal:

.. code-block:: text

   [WARNING STA-0366] port 'scan_in\[([0-9]|1[0-4])\]' not found.

The SDC now lists the 15 chain ports of ``clk`` by index.

Both counts are above the planned 50,000 at 8 taps. About 4,200 of the first
count were ABC's buffers, most of them SLVT (13.3% of the cells were SLVT after
synthesis and 6.1% after placement).

Placement
---------

Run: ``make place`` up to detailed placement, then the placement report at SS
with 5% OCV, 30 ps uncertainty and ideal clocks.

.. code-block:: text

   cells 78324
   utilization_pct 55.3
   setup_wns_ss_ps -483.6
   setup_tns_ss_ps -314040.7

Two faults of the flow showed in the reports. The SI pins of all scan flops
were still open, so ``check_setup`` found 5,207 unconstrained endpoints.
``scan_en`` had 5,205 loads on one unbuffered net (22,992 ps of slew), because
``repair_design`` leaves a net under case analysis alone.

Fixes:

- A stage after global placement stitches the chains by location (15 on
  ``clk``, one on ``hclk``), and the report now stops the flow on any
  unconstrained endpoint.
- The flow lifts the case analysis on ``scan_en`` and ``test_mode`` before port
  buffering and repair, so both trees are buffered. The committed SDC keeps it
  for sign-off.

The next run found two more unconstrained endpoints, the first stages of the
two reset synchronizers. ``rst_n`` had only its ``set_max_delay``, which
OpenSTA does not count as a constraint without an input delay. The functional
SDC now gives ``rst_n`` an input delay of 0 under the same bound.

========================== ============ ============
figure                     place_1      place_2
========================== ============ ============
unconstrained endpoints    5,207        0
``scan_en`` worst slew     22,992 ps    no violation
longest chain              no chains    341 flops
WNS at SS                  -483.6 ps    -532.6 ps
========================== ============ ============

The slack moved by 49 ps with the chain wires and port buffers. The long paths
behind it are the RTL's, and ``place_2.rst`` lists them.
