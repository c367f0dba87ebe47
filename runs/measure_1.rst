Run measure_1: power, hold buffers and scan links of release 1.0.2
==================================================================

Release 1.0.2 (run ``route_8``, built from a clean clone of 0991f36) is the
layout against which the next scan order and clock tree will be compared.
Run ``measure_1`` reads that build and changes nothing in it. It gives the
power of each kind of cell, where the 3,236 hold buffers sit, and how much
clock path each scan link shares today. Nothing was placed, routed or timed
again, so every slack below is sign-off's own.

Two scripts do the work and can be run again on a new build:

::

    python3 scripts/report_groups.py FLOW_FOLDER OUT_FOLDER
    python3 scripts/report_power.py OUT_FOLDER/groups.tsv SIGNOFF_FOLDER [--json FILE]

``report_groups.py`` runs itself under ``openroad -python -threads 2``. It
reads ``4_1_cts.odb``, ``4_2_cts_repair.odb``, ``5_1_global_route.odb`` and
``6_final.odb`` from the flow folder and writes ``groups.tsv`` (group and area
of every instance), ``hold_buffers.tsv``, ``links.tsv`` (one line per scan
link) and ``groups.json``. It took 26 s. ``report_power.py`` sums sign-off's
``power/instances.tsv`` over those groups, adds the fixed macro figure of the
limits file, and fails unless the sums equal the figures in sign-off's
``report.json`` within 0.001 mW. It took 13 s. Here the flow folder was
route_8's ``build/flow`` and the sign-off folder its
``build/signoff/alewife_rdc``, and the outputs went to
``build/measure_1``. A second run of ``report_groups.py`` gave the same three
tables byte for byte.

Cell groups
-----------

Each instance of ``6_final.odb`` falls in the first group that matches it:

================ ==================================================================
group            instances
================ ==================================================================
macros           the 16 ``fakeregfile_64x64``
fill and tap     fill (``CORE_SPACER``) and tap (``CORE_WELLTAP``) cells
clock network    every cell between ``clk`` or ``hclk`` and the register and
                 macro clock pins, traced through buffers, inverters and the
                 ICGs' ``CLK`` pins. This is the tree (``clkbuf*``,
                 ``delaybuf*``), its dummy loads (``clkload*``), the 145 ICGs,
                 the balancing stages (``clock_delay*``) and the macro clock
                 buffers and their stages (``macro_clock_*``)
registers        ``SDFH*`` and ``DFF*`` (all 5,515 are ``SDFHx1``)
hold buffers     names ``hold*``
repair buffers   names ``place*``, ``rebuffer*``, ``clone*``, ``wire*``,
                 ``load_slew*``, ``input*`` and ``output*``, all of them
                 buffers in this build
combinational    everything else (synthesis names, the tie cell)
================ ==================================================================

The script stops if the clock reaches any other kind of pin, or a clock cell
carries a name that no stage gives.

Power at TT with the workload's activity, in mW:

================ ========= ========= ======== ======= =========
group            internal  switching leakage  macro   total
                                              figure
================ ========= ========= ======== ======= =========
clock network    2.428     2.053     0.005            4.487
registers        3.074     0.425     0.016            3.515
combinational    2.328     2.321     0.086            4.735
hold buffers     0.142     0.064     0.000            0.206
repair buffers   0.668     1.134     0.030            1.832
macros           86.081    0.042     2.062    32.0    120.185
fill and tap     0         0         0                0
all              94.721    6.039     2.200    32.0    134.960
================ ========= ========= ======== ======= =========

The per-instance table sums to 102.96 mW. Sign-off adds 2 mW to each table
macro (``macro_mw`` in the limits file), and those 32 mW carry no split into
internal, switching and leakage. With them the total equals sign-off's
``power_mw`` of 134.96 mW. Sign-off's own split matches ours as follows, each
figure equal to four decimals:

=========================== =========== ============================================
``report.json``             mW          our groups
=========================== =========== ============================================
``clock_power_mw``          4.4869      clock network
``sequential_power_mw``     3.5146      registers
``combinational_power_mw``  6.7739      combinational, hold and repair buffers
``macro_power_mw``          120.1845    macros with the 2 mW each
=========================== =========== ============================================

Inside the clock network, the tree buffers take 2.895 mW, the macro clock
buffers 0.484, the 728 balancing stages 0.398, the ``delaybuf`` cells 0.325,
the dummy loads 0.205 (internal only, since their outputs are open), the ICGs
0.129 and the macro delay stages 0.050. Among the repair buffers the
``place*`` cells take 1.742 mW of the 1.832.

The registers' clock-pin share could not be separated. Sign-off writes one
internal figure per instance, so the power drawn at ``CLK`` stays inside the
registers' 3.074 mW, and the wire that it charges is in the switching power
of the clock cell that drives it.

Cells and area in ``6_final.odb`` (area is the master's outline):

================ ========= ============
group            cells     area (um2)
================ ========= ============
clock network    2,136     320.2
registers        5,515     2,010.2
combinational    62,005    6,497.9
hold buffers     3,236     235.9
repair buffers   12,098    1,053.3
macros           16        3,745.3
fill and tap     372,595   10,466.4
================ ========= ============

Without macros, fill and tap this is 84,990 cells and 10,117.51 um2, exactly
sign-off's ``placed_cells`` and ``cell_area_um2``. The repair buffers are
11,303 ``place*``, 407 ``rebuffer*``, 109 ``output*``, 100 ``input*``, 95
``wire*``, 77 ``load_slew*`` and 7 ``clone*``.

Hold buffers
------------

The logs give the two repairs:

.. code-block:: text

   4_2_cts_repair.log:   [INFO RSZ-0046] Found 2213 endpoints with hold violations.
   4_2_cts_repair.log:   [INFO RSZ-0032] Inserted 2967 hold buffers.
   5_1_global_route.log: [INFO RSZ-0046] Found 231 endpoints with hold violations.
   5_1_global_route.log: [INFO RSZ-0032] Inserted 269 hold buffers.

The databases agree. ``4_1_cts.odb`` holds no ``hold*`` instance,
``4_2_cts_repair.odb`` holds 2,967, and ``5_1_global_route.odb`` and
``6_final.odb`` hold 3,236, with every earlier name still present. A buffer
is counted in the stage whose database first holds its name.

Each buffer is followed forward through further buffers to the pins it
reaches. Where it meets logic first, the logic is followed on (up to 2,000
cells) to the register, gate or macro pins behind it:

============================================ ================ ================== =======
pins reached                                 repair after     global route       all
                                             the tree
============================================ ================ ================== =======
``SI``                                       2,168            204                2,372
``SI``, and ``D`` through logic              341              32                 373
``SI``, and ``D`` and a macro through logic  4                0                  4
``D``                                        310              1                  311
``D`` through logic                          143              32                 175
``D`` and an ICG enable through logic        1                0                  1
all                                          2,967            269                3,236
============================================ ================ ================== =======

No hold buffer ends on an output port or directly on a macro pin. The 377
buffers of the second and third rows sit on a ``QN`` net ahead of its fork, so
they delay a functional path as well as the scan link.

Scan links
----------

Every ``SI`` pin was traced back through buffers to the ``QN`` pin or
``scan_in`` port that launches it, which gives all 5,515 links, each reached
from one of the 16 ``scan_in`` ports. For each pair of flops we compare their
clock paths as nets from the leaf up to the port. The nearest gate of a flop
is the first ICG on that path. A pair on one leaf net shares everything. A
pair on two leaves behind the same ICG shares the gate and what lies above
it. The last class holds pairs behind two different ICGs and pairs of a gated
and an ungated flop, and these share only tree nets above both gates.

========================================== ======= ============ ========= ===================
class                                      links   links with   hold      median shared
                                                   hold buffers buffers   clock nets
========================================== ======= ============ ========= ===================
same leaf net                              2,020   0            0         11
same ICG, other leaf                       509     50           51        8
both ungated, other leaf                   159     8            9         10
different ICGs, or gated against ungated   2,811   1,860        2,670     6
from a ``scan_in`` port                    16      7            19        0
all                                        5,515   1,925        2,749
========================================== ======= ============ ========= ===================

The shared count includes the port net, so a pair of flops on one leaf shares
its whole path, 11 nets at the median. The ``hclk`` chain (chain 15, 103
links) has 58 same-leaf links, 8 behind one ICG, 21 ungated and 15 across
gates. Each of the 15 ``clk`` chains has between 102 and 168 same-leaf links
of its 358 or 361.

No link on one leaf net needed a hold buffer. Links across two gates are half
of all links and carry 97% of the hold buffers on scan links. The 2,749
buffers on links are the 2,372 that reach ``SI`` alone and the 377 that also
reach logic. A further 184 buffers of other names (repair buffers) sit on the
links.

================================ ========= =========
hold buffers in the link         links     buffers
================================ ========= =========
0                                3,590     0
1                                1,389     1,389
2                                333       666
3                                137       411
4                                48        192
5                                17        85
6                                1         6
================================ ========= =========

Sign-off's worst hold path (func, FF, +4.5 ps) is such a link without a hold
buffer. The launch hangs on ``u_gate_filter`` and the capture on
``u_gate_product`` of the timing loop, and the two paths part below
``clkbuf_2_0__f_clk``:

.. code-block:: text

   Startpoint: u_timing_loop.integ[8]$_SDFF_PP0_
   Endpoint: u_timing_loop.z_ki[8]$_DFF_P_
                    0.0287    0.0001    0.2516 v u_timing_loop.z_ki[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                             -0.0132    0.2406   clock reconvergence pessimism
                                        0.0045   slack (MET)

Figures of release 1.0.2
------------------------

These come from route_8's sign-off ``report.json`` unless the row says
otherwise, and form the first column of the comparison with the next build.

==================================== =====================================
figure                               route_8
==================================== =====================================
cells after synthesis                70,602
cells placed (no fill, tap, macros)  84,990 (``6_final.odb``: 84,990)
cell area                            10,117.51 um2 (``6_final.odb``: equal)
macro area                           3,745.28 um2
utilization                          55.94%
hold buffers                         3,236 (2,967 and 269)
wire length                          377,542.1 um (``6_final.odb``: 378,154.9 um)
vias                                 760,905
power at TT, workload                134.96 mW
clock network power                  4.487 mW
hold buffer power and area           0.206 mW, 235.9 um2
scan links on one leaf net           2,020 of 5,515
scan links with hold buffers         1,925
==================================== =====================================

Worst slack in ps, both clocks:

====== ======= ======= ======= ======= ======= =======
mode   setup                   hold
------ ----------------------- -----------------------
\      SS      TT      FF      SS      TT      FF
====== ======= ======= ======= ======= ======= =======
func   +6.4    +118.3  +170.2  +19.3   +11.5   +4.5
shift  +699.4  +793.2  +843.0  +19.3   +11.5   +4.5
====== ======= ======= ======= ======= ======= =======

Mean clock arrival at the registers (``clock_arrival_*``) in ps, the same in
both modes:

====== ======= ======= =======
clock  SS      TT      FF
====== ======= ======= =======
clk    407.7   297.3   235.3
hclk   154.7   111.6   87.4
====== ======= ======= =======

Sign-off also gives a clock skew of 73.1 ps, a port skew of 39.8 ps and a
clock-pin slew of 36.8 ps.

A bad input
-----------

``report_power.py`` was run on a copy of the sign-off folder whose
``instances.tsv`` was cut off in the middle of a line, and then on one cut
after 200,000 lines. ``report_groups.py`` was run on an empty flow folder.
All three exited with 1:

.. code-block:: text

   report_power: FAIL cannot run: build/measure_1/truncated/power/instances.tsv line 294157: 2 fields, expected 6
   report_power: FAIL cannot run: 257602 grouped instances lack power (first ['FILLER_128_1696', 'FILLER_128_1701', 'FILLER_128_1703']), 0 powered instances have no group (first [])
   report_groups: FAIL cannot run: no database build/measure_1/empty/4_1_cts.odb

Not measured
------------

- The registers' clock-pin power, as explained above.
- The 2 mW that sign-off adds to each macro has no split into internal,
  switching and leakage. Glitch power is left out of the whole table, because
  the workload's activity comes from a run without cell delays, and the
  macros' figures rest on a typical view only, so they are estimates.
- The link classes are structural. We did not join them with each link's
  hold slack or its reconvergence credit, and the last class does not tell two
  ICGs apart from a gated and an ungated flop.
- A hold buffer's stage rests on its name, and its endpoints on the final
  connectivity. Cells that the later stages resized or moved were not
  followed.
- The database's wire length is 612.9 um (0.16%) above sign-off's. The two
  count wire differently, and the difference was not traced.
- Only release 1.0.2 was measured. The earlier databases were read for the
  names of their hold buffers alone.
